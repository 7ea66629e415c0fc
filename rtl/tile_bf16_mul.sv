// BF16 multiplier
module tile_bf16_mul (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] product
);

  // Classify operands
  logic a_zero, a_inf, a_nan;
  logic b_zero, b_inf, b_nan;
  logic invalid;
  logic sign;

  assign a_zero = (a[14:7] == 8'h00);
  assign b_zero = (b[14:7] == 8'h00);
  assign a_inf = (a[14:7] == 8'hFF) && (a[6:0] == 7'h00);
  assign b_inf = (b[14:7] == 8'hFF) && (b[6:0] == 7'h00);
  assign a_nan = (a[14:7] == 8'hFF) && (a[6:0] != 7'h00);
  assign b_nan = (b[14:7] == 8'hFF) && (b[6:0] != 7'h00);
  assign invalid = a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
  assign sign = a[15] ^ b[15];

  // Multiply significands
  logic [15:0] full;

  assign full = {1'b1, a[6:0]} * {1'b1, b[6:0]};

  // Normalize to eight bits
  logic       high;
  logic [6:0] fraction;
  logic       guard;
  logic       sticky;

  assign high = full[15];
  assign fraction = high ? full[14:8] : full[13:7];
  assign guard = high ? full[7] : full[6];
  assign sticky = high ? (full[6:0] != 7'h00) : (full[5:0] != 6'h00);

  // Round to nearest even
  logic       round_up;
  logic [7:0] rounded;

  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = {1'b0, fraction} + 8'(round_up);

  // Add exponents, unbounded until the flush below
  logic signed [9:0] exponent;
  logic              overflow;
  logic              underflow;

  assign exponent = $signed({2'b00, a[14:7]}) + $signed({2'b00, b[14:7]}) - 10'sd127
                  + $signed({9'b0, high}) + $signed({9'b0, rounded[7]});
  assign overflow = (exponent >= 10'sd255);
  assign underflow = (exponent <= 10'sd0);

  // Select special results
  assign product = invalid                    ? 16'h7FC0 :
                   (a_inf || b_inf)           ? {sign, 8'hFF, 7'h00} :
                   (a_zero || b_zero)         ? {sign, 15'h0000} :
                   overflow                   ? {sign, 8'hFF, 7'h00} :
                   underflow                  ? {sign, 15'h0000} :
                                                {sign, exponent[7:0], rounded[6:0]};

endmodule
