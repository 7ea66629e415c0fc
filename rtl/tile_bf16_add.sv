// BF16 adder over two stages
module tile_bf16_add (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum
);

  // Classify operands
  logic a_zero, a_inf, a_nan;
  logic b_zero, b_inf, b_nan;

  assign a_zero = (a[14:7] == 8'h00);
  assign b_zero = (b[14:7] == 8'h00);
  assign a_inf = (a[14:7] == 8'hFF) && (a[6:0] == 7'h00);
  assign b_inf = (b[14:7] == 8'hFF) && (b[6:0] == 7'h00);
  assign a_nan = (a[14:7] == 8'hFF) && (a[6:0] != 7'h00);
  assign b_nan = (b[14:7] == 8'hFF) && (b[6:0] != 7'h00);

  // Order by magnitude, taking a flushed zero as the smallest
  logic [14:0] a_magnitude, b_magnitude;
  logic        swap;

  assign a_magnitude = a_zero ? 15'h0000 : a[14:0];
  assign b_magnitude = b_zero ? 15'h0000 : b[14:0];
  assign swap = (b_magnitude > a_magnitude);

  logic       big_sign;
  logic [7:0] big_exponent;
  logic [7:0] big_significand, small_significand;

  assign big_sign = swap ? b[15] : a[15];
  assign big_exponent = swap ? b_magnitude[14:7] : a_magnitude[14:7];
  assign big_significand = swap ? {!b_zero, b_magnitude[6:0]} : {!a_zero, a_magnitude[6:0]};
  assign small_significand = swap ? {!a_zero, a_magnitude[6:0]} : {!b_zero, b_magnitude[6:0]};

  // Align with guard, round and sticky bits, both differences formed
  // alongside the compare
  logic [7:0]  distance;
  logic [3:0]  shift;
  logic [10:0] small_wide, aligned, lost_mask;

  assign distance = swap ? (b_magnitude[14:7] - a_magnitude[14:7])
                         : (a_magnitude[14:7] - b_magnitude[14:7]);
  assign shift = (distance > 8'd15) ? 4'd15 : distance[3:0];
  assign small_wide = {small_significand, 3'b000};
  assign lost_mask = ~(11'h7FF << shift);
  assign aligned = (small_wide >> shift) | {10'h000, (small_wide & lost_mask) != 11'h000};

  // Add or subtract significands
  logic        subtract;
  logic [11:0] total;

  assign subtract = a[15] ^ b[15];
  assign total = subtract ? ({1'b0, big_significand, 3'b000} - {1'b0, aligned})
                          : ({1'b0, big_significand, 3'b000} + {1'b0, aligned});

  // Register the raw sum and the special cases (stage 1)
  logic        s1_big_sign;
  logic        s1_zero_sign;
  logic [7:0]  s1_exponent;
  logic [11:0] s1_total;
  logic        s1_nan, s1_inf, s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_big_sign <= big_sign;
    s1_zero_sign <= a[15] & b[15];
    s1_exponent <= big_exponent;
    s1_total <= total;
    s1_nan <= a_nan || b_nan || (a_inf && b_inf && (a[15] != b[15]));
    s1_inf <= a_inf || b_inf;
    s1_inf_sign <= a_inf ? a[15] : b[15];
  end

  // Normalize on the carry or the leading one (stage 2)
  logic [3:0]  leading;
  logic [10:0] shifted;
  logic        carry;
  logic [6:0]  fraction;
  logic        guard, sticky;
  logic signed [9:0] exponent_norm;

  tile_lzc #(.WIDTH(11)) u_lzc (
    .value (s1_total[10:0]),
    .count (leading)
  );

  assign shifted = s1_total[10:0] << leading;
  assign carry = s1_total[11];
  assign fraction = carry ? s1_total[10:4] : shifted[9:3];
  assign guard = carry ? s1_total[3] : shifted[2];
  assign sticky = carry ? (s1_total[2:0] != 3'b000) : (shifted[1:0] != 2'b00);
  assign exponent_norm = carry ? $signed({2'b00, s1_exponent}) + 10'sd1
                               : $signed({2'b00, s1_exponent}) - $signed({6'b0, leading});

  // Round to nearest even
  logic       round_up;
  logic [7:0] rounded;
  logic signed [9:0] exponent;

  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = {1'b0, fraction} + 8'(round_up);
  assign exponent = exponent_norm + $signed({9'b0, rounded[7]});

  // Select special results, an exact zero taking the AND of the signs
  assign sum = s1_nan                  ? 16'h7FC0 :
               s1_inf                  ? {s1_inf_sign, 8'hFF, 7'h00} :
               (s1_total == 12'h000)   ? {s1_zero_sign, 15'h0000} :
               (exponent >= 10'sd255)  ? {s1_big_sign, 8'hFF, 7'h00} :
               (exponent <= 10'sd0)    ? {s1_big_sign, 15'h0000} :
                                         {s1_big_sign, exponent[7:0], rounded[6:0]};

endmodule
