// Reciprocal square root seed
module tile_rsqrt_seed (
  input  logic [15:0] r2,
  output logic [15:0] seed
);

  // Index by exponent parity and top mantissa bits
  logic       parity;
  logic [3:0] index;

  assign parity = !r2[7];
  assign index = r2[6:3];

  // Look up 1/sqrt((1 + (index + 0.5)/16) * 2^parity) in BF16
  logic [15:0] entry;

  always_comb begin
    case ({parity, index})
      5'h00: entry = 16'h3F7C;
      5'h01: entry = 16'h3F75;
      5'h02: entry = 16'h3F6E;
      5'h03: entry = 16'h3F68;
      5'h04: entry = 16'h3F62;
      5'h05: entry = 16'h3F5D;
      5'h06: entry = 16'h3F58;
      5'h07: entry = 16'h3F53;
      5'h08: entry = 16'h3F4F;
      5'h09: entry = 16'h3F4B;
      5'h0A: entry = 16'h3F47;
      5'h0B: entry = 16'h3F43;
      5'h0C: entry = 16'h3F40;
      5'h0D: entry = 16'h3F3D;
      5'h0E: entry = 16'h3F39;
      5'h0F: entry = 16'h3F36;
      5'h10: entry = 16'h3F32;
      5'h11: entry = 16'h3F2D;
      5'h12: entry = 16'h3F28;
      5'h13: entry = 16'h3F24;
      5'h14: entry = 16'h3F20;
      5'h15: entry = 16'h3F1C;
      5'h16: entry = 16'h3F19;
      5'h17: entry = 16'h3F15;
      5'h18: entry = 16'h3F12;
      5'h19: entry = 16'h3F0F;
      5'h1A: entry = 16'h3F0D;
      5'h1B: entry = 16'h3F0A;
      5'h1C: entry = 16'h3F08;
      5'h1D: entry = 16'h3F05;
      5'h1E: entry = 16'h3F03;
      default: entry = 16'h3F01;
    endcase
  end

  // Scale by 2^(-(E - parity)/2), which stays within exponents 63 to 189
  logic signed [9:0] half_exponent;
  logic signed [9:0] exponent;

  assign half_exponent = ($signed({2'b00, r2[14:7]}) - 10'sd127 - $signed({9'b0, parity})) >>> 1;
  assign exponent = $signed({2'b00, entry[14:7]}) - half_exponent;

  assign seed = {entry[15], exponent[7:0], entry[6:0]};

endmodule
