// List chain stage
module tile_list_chain
  import fpa_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         input_block,

  input  logic         list_in_valid,
  input  logic         list_in_last,
  input  logic [127:0] list_in_data,

  output logic         list_out_valid,
  output logic         list_out_last,
  output logic [127:0] list_out_data,

  output logic         dwell_valid,
  output logic [3:0]   dwell_slot,
  output logic [TARGETS_PER_TILE-1:0] dwell_select,
  output logic [127:0] dwell_data
);

  localparam logic [3:0] LAST_SLOT = 4'(TARGETS_PER_TILE - 1);

  // Register the pins without reset or logic
  logic         in_valid;
  logic         in_last;
  logic [127:0] in_data;

  always_ff @(posedge clk) begin
    in_valid <= list_in_valid;
    in_last <= list_in_last;
    in_data <= list_in_data;
  end

  // Hold the entry for T cycles while the counter steps
  logic accept;
  logic dwell_last;
  logic dwell_end;

  assign accept = in_valid && !input_block;
  assign dwell_end = dwell_valid && (dwell_slot == LAST_SLOT);

  always_ff @(posedge clk) begin
    if (reset) begin
      dwell_valid <= 1'b0;
      dwell_slot <= 4'd0;
    end else if (accept) begin
      dwell_valid <= 1'b1;
      dwell_slot <= 4'd0;
    end else if (dwell_end) begin
      dwell_valid <= 1'b0;
      dwell_slot <= 4'd0;
    end else if (dwell_valid) begin
      dwell_slot <= dwell_slot + 4'd1;
    end
  end

  // Keep the slot also as a one-hot select, so that read A needs no decoder
  // between the counter and its 96 multiplexers.
  always_ff @(posedge clk) begin
    if (reset) begin
      dwell_select <= '0;
    end else if (accept) begin
      dwell_select <= TARGETS_PER_TILE'(1);
    end else if (dwell_end) begin
      dwell_select <= '0;
    end else if (dwell_valid) begin
      dwell_select <= dwell_select << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      dwell_last <= in_last;
      dwell_data <= in_data;
    end
  end

  // Pass the entry on after its last dwell cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      list_out_valid <= 1'b0;
      list_out_last <= 1'b0;
    end else begin
      list_out_valid <= dwell_end;
      list_out_last <= dwell_end && dwell_last;
    end
  end

  always_ff @(posedge clk) begin
    list_out_data <= dwell_data;
  end

endmodule
