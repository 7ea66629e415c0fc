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

  // Round both normalizations at once and pick one by the top product bit
  logic       high;
  logic       round_high, round_low;
  logic [7:0] rounded_high, rounded_low;
  logic [7:0] rounded;

  assign high = full[15];
  assign round_high = full[7] & ((full[6:0] != 7'h00) | full[8]);
  assign round_low = full[6] & ((full[5:0] != 6'h00) | full[7]);
  assign rounded_high = {1'b0, full[14:8]} + 8'(round_high);
  assign rounded_low = {1'b0, full[13:7]} + 8'(round_low);
  assign rounded = high ? rounded_high : rounded_low;

  // Add exponents, unbounded until the flush below. The limits are compared
  // for every increment ahead of the product.
  logic signed [9:0] base;
  logic [1:0]        increment;
  logic [3:0]        overflow_at, underflow_at;
  logic [7:0]        exponent;
  logic              overflow, underflow;

  assign base = $signed({2'b00, a[14:7]}) + $signed({2'b00, b[14:7]}) - 10'sd127;
  assign increment = 2'(high) + 2'(rounded[7]);

  always_comb begin
    for (int step = 0; step < 4; step++) begin
      overflow_at[step] = (base >= $signed(10'(255 - step)));
      underflow_at[step] = (base <= $signed(10'(-step)));
    end
  end

  assign exponent = base[7:0] + 8'(increment);
  assign overflow = overflow_at[increment];
  assign underflow = underflow_at[increment];

  // Select special results
  assign product = invalid                    ? 16'h7FC0 :
                   (a_inf || b_inf)           ? {sign, 8'hFF, 7'h00} :
                   (a_zero || b_zero)         ? {sign, 15'h0000} :
                   overflow                   ? {sign, 8'hFF, 7'h00} :
                   underflow                  ? {sign, 15'h0000} :
                                                {sign, exponent, rounded[6:0]};

endmodule
