// FP32 to BF16 conversion
module tile_fp32_to_bf16 (
  input  logic [31:0] value,
  output logic [15:0] result
);

  // Classify input
  logic zero, infinite, nan;

  assign zero = (value[30:23] == 8'h00);
  assign infinite = (value[30:23] == 8'hFF) && (value[22:0] == 23'h000000);
  assign nan = (value[30:23] == 8'hFF) && (value[22:0] != 23'h000000);

  // Round to nearest even, where a carry into exponent 255 gives infinity
  logic        round_up;
  logic [14:0] rounded;

  assign round_up = value[15] & ((value[14:0] != 15'h0000) | value[16]);
  assign rounded = value[30:16] + 15'(round_up);

  // Select special results
  assign result = nan      ? 16'h7FC0 :
                  infinite ? {value[31], 15'h7F80} :
                  zero     ? {value[31], 15'h0000} :
                             {value[31], rounded};

endmodule
