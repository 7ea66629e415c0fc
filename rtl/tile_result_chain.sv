// Result chain stage
module tile_result_chain (
  input  logic         clk,
  input  logic         reset,
  input  logic         input_block,

  input  logic         res_in_valid,
  input  logic         res_in_full,
  input  logic [3:0]   res_in_hop,
  input  logic [3:0]   res_in_slot,
  input  logic [127:0] res_in_data,

  output logic         res_out_valid,
  output logic         res_out_full,
  output logic [3:0]   res_out_hop,
  output logic [3:0]   res_out_slot,
  output logic [127:0] res_out_data,

  output logic [3:0]   read_c_slot,
  input  logic [127:0] read_c_data
);

  // Register the pins without reset or logic
  logic         in_valid;
  logic         in_full;
  logic [3:0]   in_hop;
  logic [3:0]   in_slot;
  logic [127:0] in_data;

  always_ff @(posedge clk) begin
    in_valid <= res_in_valid;
    in_full <= res_in_full;
    in_hop <= res_in_hop;
    in_slot <= res_in_slot;
    in_data <= res_in_data;
  end

  // Fill an empty slot at hop 0 and count down the others
  logic accept;
  logic fill;
  logic forward;

  assign accept = in_valid && !input_block;
  assign fill = !in_full && (in_hop == 4'd0);
  assign forward = !in_full && (in_hop != 4'd0);
  assign read_c_slot = in_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_out_valid <= 1'b0;
      res_out_full <= 1'b0;
      res_out_hop <= 4'd0;
      res_out_slot <= 4'd0;
    end else begin
      res_out_valid <= accept;
      res_out_full <= in_full || fill;
      res_out_hop <= forward ? (in_hop - 4'd1) : in_hop;
      res_out_slot <= in_slot;
    end
  end

  always_ff @(posedge clk) begin
    res_out_data <= fill ? read_c_data : in_data;
  end

endmodule
