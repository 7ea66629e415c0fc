// Target register file
module tile_regfile
  import fpa_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [TARGETS_PER_TILE-1:0] read_a_select,
  output logic [95:0]  read_a_data,

  input  logic [3:0]   read_b_slot,
  output logic [127:0] read_b_data,

  input  logic [3:0]   read_c_slot,
  output logic [127:0] read_c_data,

  input  logic         write0_enable,
  input  logic [3:0]   write0_slot,
  input  logic [127:0] write0_data,

  input  logic         write1_enable,
  input  logic [3:0]   write1_slot,
  input  logic [95:0]  write1_data
);

  localparam int T = TARGETS_PER_TILE;

  logic [95:0]  position    [T];
  logic [127:0] accumulator [T];

  // Clear the shared load data in reset
  logic [95:0] position_next;
  assign position_next = reset ? 96'h0 : write1_data;

  genvar entry;
  generate
    for (entry = 0; entry < T; entry++) begin : g_entry
      logic write0_hit, write1_hit;
      logic clear;
      logic position_clk, accumulator_clk;

      assign write0_hit = write0_enable && (write0_slot == 4'(entry));
      assign write1_hit = write1_enable && (write1_slot == 4'(entry));
      assign clear = reset || write1_hit;

      // Open both gates in reset so that the entry clears
      fpa_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (clear),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
      );

      fpa_clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (clear || write0_hit),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
      );

      logic [95:0]  position_q;
      logic [127:0] accumulator_q;

      always_ff @(posedge position_clk) begin
        position_q <= position_next;
      end

      // Load zeroed accumulators on Write 1
      always_ff @(posedge accumulator_clk) begin
        accumulator_q <= clear ? 128'h0 : write0_data;
      end

      assign position[entry] = position_q;
      assign accumulator[entry] = accumulator_q;
    end
  endgenerate

  // Select read data by AND-OR, so that a slot beyond T reads zero
  always_comb begin
    read_a_data = '0;
    read_b_data = '0;
    read_c_data = '0;
    for (int index = 0; index < T; index++) begin
      read_a_data = read_a_data | (position[index] & {96{read_a_select[index]}});
      read_b_data = read_b_data | (accumulator[index] & {128{read_b_slot == 4'(index)}});
      read_c_data = read_c_data | (accumulator[index] & {128{read_c_slot == 4'(index)}});
    end
  end

  // Arm the checks once a reset has loaded this signature, so that a
  // power-up state which no reset has cleared yet cannot trip them.
  localparam logic [15:0] CHECKS_ARMED = 16'hA5C3;

  logic [15:0] checks_armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= CHECKS_ARMED;
    end
  end

  // Check that the write ports never meet on one entry
  always_ff @(posedge clk) begin
    if (!reset && checks_armed == CHECKS_ARMED) begin
      write_ports_distinct: assert (!(write0_enable && write1_enable && (write0_slot == write1_slot)));
    end
  end

endmodule
