// Array parameters
package fpa_pkg;

  // array size
  localparam int TILES = 12;
  localparam int TARGETS_PER_TILE = 6;
  localparam int GROUP_TARGETS = TILES * TARGETS_PER_TILE;

  // pipeline timing
  localparam int PIPE_DEPTH = 16;
  localparam int ACC_LATENCY = 4;
  localparam int TILE_DRAIN = PIPE_DEPTH + 2;

  // list buffer
  localparam int BANK_RECORDS = 512;

  // scan
  localparam int SCAN_TILE = 4;
  localparam int SCAN_TOP = 26;

endpackage
