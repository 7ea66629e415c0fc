// Int32 to BF16 conversion
module tile_int32_to_bf16 (
  input  logic        sign,
  input  logic [31:0] magnitude,
  output logic [15:0] result
);

  // Normalize the leading one to bit 31
  logic [5:0]  leading;
  logic [31:0] shifted;

  tile_lzc #(.WIDTH(32)) u_lzc (
    .value (magnitude),
    .count (leading)
  );

  assign shifted = magnitude << leading[4:0];

  // Round to nearest even
  logic       guard, sticky, round_up;
  logic [7:0] rounded;
  logic [7:0] exponent;

  assign guard = shifted[23];
  assign sticky = (shifted[22:0] != 23'h000000);
  assign round_up = guard & (sticky | shifted[24]);
  assign rounded = {1'b0, shifted[30:24]} + 8'(round_up);
  assign exponent = 8'd158 - {2'b00, leading} + {7'b0, rounded[7]};

  // Give +0 for a zero input
  assign result = leading[5] ? 16'h0000 : {sign, exponent, rounded[6:0]};

endmodule
