// Target chain stage
module tile_target_chain (
  input  logic        clk,
  input  logic        reset,
  input  logic        input_block,

  input  logic        tgt_in_valid,
  input  logic [3:0]  tgt_in_hop,
  input  logic [3:0]  tgt_in_slot,
  input  logic [95:0] tgt_in_data,

  output logic        tgt_out_valid,
  output logic [3:0]  tgt_out_hop,
  output logic [3:0]  tgt_out_slot,
  output logic [95:0] tgt_out_data,

  output logic        write1_enable,
  output logic [3:0]  write1_slot,
  output logic [95:0] write1_data
);

  // Register the pins without reset or logic
  logic        in_valid;
  logic [3:0]  in_hop;
  logic [3:0]  in_slot;
  logic [95:0] in_data;

  always_ff @(posedge clk) begin
    in_valid <= tgt_in_valid;
    in_hop <= tgt_in_hop;
    in_slot <= tgt_in_slot;
    in_data <= tgt_in_data;
  end

  // Load a record at hop 0 and pass the others on
  logic accept;
  logic here;

  assign accept = in_valid && !input_block;
  assign here = (in_hop == 4'd0);

  assign write1_enable = accept && here;
  assign write1_slot = in_slot;
  assign write1_data = in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      tgt_out_valid <= 1'b0;
      tgt_out_hop <= 4'd0;
      tgt_out_slot <= 4'd0;
    end else begin
      tgt_out_valid <= accept && !here;
      tgt_out_hop <= in_hop - 4'd1;
      tgt_out_slot <= in_slot;
    end
  end

  always_ff @(posedge clk) begin
    tgt_out_data <= in_data;
  end

endmodule
