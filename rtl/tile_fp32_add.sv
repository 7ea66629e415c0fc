// FP32 adder over three stages
module tile_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Classify operands
  logic a_zero, a_inf, a_nan;
  logic b_zero, b_inf, b_nan;

  assign a_zero = (a[30:23] == 8'h00);
  assign b_zero = (b[30:23] == 8'h00);
  assign a_inf = (a[30:23] == 8'hFF) && (a[22:0] == 23'h000000);
  assign b_inf = (b[30:23] == 8'hFF) && (b[22:0] == 23'h000000);
  assign a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 23'h000000);
  assign b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'h000000);

  // Order by magnitude, taking a flushed zero as the smallest
  logic [30:0] a_magnitude, b_magnitude;
  logic        swap;

  assign a_magnitude = a_zero ? 31'h0 : a[30:0];
  assign b_magnitude = b_zero ? 31'h0 : b[30:0];
  assign swap = (b_magnitude > a_magnitude);

  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [23:0] big_significand, small_significand;
  logic [7:0]  distance;

  assign big_sign = swap ? b[31] : a[31];
  assign big_exponent = swap ? b_magnitude[30:23] : a_magnitude[30:23];
  assign big_significand = swap ? {!b_zero, b_magnitude[22:0]} : {!a_zero, a_magnitude[22:0]};
  assign small_significand = swap ? {!a_zero, a_magnitude[22:0]} : {!b_zero, b_magnitude[22:0]};
  assign distance = swap ? (b_magnitude[30:23] - a_magnitude[30:23])
                         : (a_magnitude[30:23] - b_magnitude[30:23]);

  // Align with guard, round and sticky bits
  logic [4:0]  shift;
  logic [26:0] small_wide, lost_mask, aligned;

  assign shift = (distance > 8'd31) ? 5'd31 : distance[4:0];
  assign small_wide = {small_significand, 3'b000};
  assign lost_mask = ~(27'h7FFFFFF << shift);
  assign aligned = (small_wide >> shift) | {26'h0, (small_wide & lost_mask) != 27'h0};

  // Register the aligned operands (stage 1)
  logic        s1_subtract;
  logic        s1_big_sign;
  logic        s1_zero_sign;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_big;
  logic [26:0] s1_aligned;
  logic        s1_nan, s1_inf, s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_subtract <= a[31] ^ b[31];
    s1_big_sign <= big_sign;
    s1_zero_sign <= a[31] & b[31];
    s1_exponent <= big_exponent;
    s1_big <= big_significand;
    s1_aligned <= aligned;
    s1_nan <= a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]));
    s1_inf <= a_inf || b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
  end

  // Add or subtract significands
  logic [27:0] total;
  logic [4:0]  leading;

  assign total = s1_subtract ? ({1'b0, s1_big, 3'b000} - {1'b0, s1_aligned})
                             : ({1'b0, s1_big, 3'b000} + {1'b0, s1_aligned});

  tile_lzc #(.WIDTH(27)) u_lzc (
    .value (total[26:0]),
    .count (leading)
  );

  // Register the raw sum and its leading zeros (stage 2)
  logic        s2_big_sign;
  logic        s2_zero_sign;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_total;
  logic [4:0]  s2_leading;
  logic        s2_nan, s2_inf, s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_big_sign <= s1_big_sign;
    s2_zero_sign <= s1_zero_sign;
    s2_exponent <= s1_exponent;
    s2_total <= total;
    s2_leading <= leading;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // Normalize on the carry or the leading one (stage 3)
  logic [26:0] shifted;
  logic        carry;
  logic [22:0] fraction;
  logic        guard, sticky;
  logic signed [9:0] exponent_norm;

  assign shifted = s2_total[26:0] << s2_leading;
  assign carry = s2_total[27];
  assign fraction = carry ? s2_total[26:4] : shifted[25:3];
  assign guard = carry ? s2_total[3] : shifted[2];
  assign sticky = carry ? (s2_total[2:0] != 3'b000) : (shifted[1:0] != 2'b00);
  assign exponent_norm = carry ? $signed({2'b00, s2_exponent}) + 10'sd1
                               : $signed({2'b00, s2_exponent}) - $signed({5'b0, s2_leading});

  // Round to nearest even
  logic        round_up;
  logic [23:0] rounded;
  logic signed [9:0] exponent;

  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = {1'b0, fraction} + 24'(round_up);
  assign exponent = exponent_norm + $signed({9'b0, rounded[23]});

  // Select special results, an exact zero taking the AND of the signs
  assign sum = s2_nan                  ? 32'h7FC00000 :
               s2_inf                  ? {s2_inf_sign, 8'hFF, 23'h000000} :
               (s2_total == 28'h0)     ? {s2_zero_sign, 31'h0} :
               (exponent >= 10'sd255)  ? {s2_big_sign, 8'hFF, 23'h000000} :
               (exponent <= 10'sd0)    ? {s2_big_sign, 31'h0} :
                                         {s2_big_sign, exponent[7:0], rounded[22:0]};

endmodule
