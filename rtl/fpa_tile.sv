// Force pipeline tile
module fpa_tile
  import fpa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [SCAN_TILE-1:0] scan_in,
  output logic [SCAN_TILE-1:0] scan_out,

  input  logic [15:0]  cfg_eps2,

  input  logic         list_in_valid,
  input  logic         list_in_last,
  input  logic [127:0] list_in_data,
  output logic         list_out_valid,
  output logic         list_out_last,
  output logic [127:0] list_out_data,

  input  logic         tgt_in_valid,
  input  logic [3:0]   tgt_in_hop,
  input  logic [3:0]   tgt_in_slot,
  input  logic [95:0]  tgt_in_data,
  output logic         tgt_out_valid,
  output logic [3:0]   tgt_out_hop,
  output logic [3:0]   tgt_out_slot,
  output logic [95:0]  tgt_out_data,

  input  logic         res_in_valid,
  input  logic         res_in_full,
  input  logic [3:0]   res_in_hop,
  input  logic [3:0]   res_in_slot,
  input  logic [127:0] res_in_data,
  output logic         res_out_valid,
  output logic         res_out_full,
  output logic [3:0]   res_out_hop,
  output logic [3:0]   res_out_slot,
  output logic [127:0] res_out_data
);

  // Tie off scan, stitched in layout
  assign scan_out = '0;

  // Register reset and softening at the pins
  logic        rst_n_q;
  logic [15:0] eps2;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    eps2 <= cfg_eps2;
  end

  // Ignore the chain input registers for one cycle after reset. They carry
  // no reset, and after a reset of a single cycle the neighbour's output
  // registers were not yet cleared when they were sampled.
  logic reset;
  logic reset_last;
  logic input_block;

  assign reset = !rst_n_q;

  always_ff @(posedge clk) begin
    reset_last <= reset;
  end

  assign input_block = reset || reset_last;

  // Step list entries through the dwell register
  logic         dwell_valid;
  logic [3:0]   dwell_slot;
  logic [TARGETS_PER_TILE-1:0] dwell_select;
  logic [127:0] dwell_data;

  tile_list_chain u_list (
    .clk            (clk),
    .reset          (reset),
    .input_block    (input_block),
    .list_in_valid  (list_in_valid),
    .list_in_last   (list_in_last),
    .list_in_data   (list_in_data),
    .list_out_valid (list_out_valid),
    .list_out_last  (list_out_last),
    .list_out_data  (list_out_data),
    .dwell_valid    (dwell_valid),
    .dwell_slot     (dwell_slot),
    .dwell_select   (dwell_select),
    .dwell_data     (dwell_data)
  );

  // Route target records
  logic        write1_enable;
  logic [3:0]  write1_slot;
  logic [95:0] write1_data;

  tile_target_chain u_target (
    .clk           (clk),
    .reset         (reset),
    .input_block   (input_block),
    .tgt_in_valid  (tgt_in_valid),
    .tgt_in_hop    (tgt_in_hop),
    .tgt_in_slot   (tgt_in_slot),
    .tgt_in_data   (tgt_in_data),
    .tgt_out_valid (tgt_out_valid),
    .tgt_out_hop   (tgt_out_hop),
    .tgt_out_slot  (tgt_out_slot),
    .tgt_out_data  (tgt_out_data),
    .write1_enable (write1_enable),
    .write1_slot   (write1_slot),
    .write1_data   (write1_data)
  );

  // Route result records
  logic [3:0]   read_c_slot;
  logic [127:0] read_c_data;

  tile_result_chain u_result (
    .clk           (clk),
    .reset         (reset),
    .input_block   (input_block),
    .res_in_valid  (res_in_valid),
    .res_in_full   (res_in_full),
    .res_in_hop    (res_in_hop),
    .res_in_slot   (res_in_slot),
    .res_in_data   (res_in_data),
    .res_out_valid (res_out_valid),
    .res_out_full  (res_out_full),
    .res_out_hop   (res_out_hop),
    .res_out_slot  (res_out_slot),
    .res_out_data  (res_out_data),
    .read_c_slot   (read_c_slot),
    .read_c_data   (read_c_data)
  );

  // Store targets and accumulators
  logic [95:0]  read_a_data;
  logic [3:0]   read_b_slot;
  logic [127:0] read_b_data;
  logic         write0_enable;
  logic [3:0]   write0_slot;
  logic [127:0] write0_data;

  tile_regfile u_regfile (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_a_select (dwell_select),
    .read_a_data   (read_a_data),
    .read_b_slot   (read_b_slot),
    .read_b_data   (read_b_data),
    .read_c_slot   (read_c_slot),
    .read_c_data   (read_c_data),
    .write0_enable (write0_enable),
    .write0_slot   (write0_slot),
    .write0_data   (write0_data),
    .write1_enable (write1_enable),
    .write1_slot   (write1_slot),
    .write1_data   (write1_data)
  );

  // Compute and accumulate interactions
  tile_pipeline u_pipeline (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .eps2            (eps2),
    .dwell_valid     (dwell_valid),
    .dwell_slot      (dwell_slot),
    .dwell_data      (dwell_data),
    .target_position (read_a_data),
    .read_b_slot     (read_b_slot),
    .read_b_data     (read_b_data),
    .write0_enable   (write0_enable),
    .write0_slot     (write0_slot),
    .write0_data     (write0_data)
  );

endmodule
