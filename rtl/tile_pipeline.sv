// Interaction pipeline
module tile_pipeline
  import fpa_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [15:0]  eps2,

  // Dwell register and read A, both in the dwell cycle
  input  logic         dwell_valid,
  input  logic [3:0]   dwell_slot,
  input  logic [127:0] dwell_data,
  input  logic [95:0]  target_position,

  // Read B
  output logic [3:0]   read_b_slot,
  input  logic [127:0] read_b_data,

  // Write 0
  output logic         write0_enable,
  output logic [3:0]   write0_slot,
  output logic [127:0] write0_data
);

  localparam int P = PIPE_DEPTH;
  localparam int ARITH_STAGES = 16;
  localparam int PAD_STAGES = P - ARITH_STAGES;
  localparam int TAIL = P + 3;
  localparam int HOLD = P + 4;
  localparam int HOLD_BITS = $clog2(HOLD + 1);

  // Hold the pipeline gate open for P + 4 cycles after the last dwell
  // cycle, so that every interaction in flight is written back and every
  // valid bit has cleared before it shuts. Open it in reset as well, or
  // the stage registers would miss their reset.
  logic [HOLD_BITS-1:0] hold_count;
  logic                 pipe_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
    end else if (dwell_valid) begin
      hold_count <= HOLD_BITS'(HOLD);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  fpa_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (reset || dwell_valid || (hold_count != '0)),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Shift valid and slot along every stage
  logic [TAIL-1:0] stage_valid;
  logic [3:0]      stage_slot [TAIL];

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[TAIL-2:0], dwell_valid};
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_slot[0] <= dwell_slot;
    for (int stage = 1; stage < TAIL; stage++) begin
      stage_slot[stage] <= stage_slot[stage-1];
    end
  end

  // Subtract positions both ways and convert the mass (stage 0)
  logic [31:0] dx, dy, dz;
  logic [31:0] neg_dx, neg_dy, neg_dz;
  logic [15:0] mass;

  assign dx = dwell_data[31:0] - target_position[31:0];
  assign dy = dwell_data[63:32] - target_position[63:32];
  assign dz = dwell_data[95:64] - target_position[95:64];
  assign neg_dx = target_position[31:0] - dwell_data[31:0];
  assign neg_dy = target_position[63:32] - dwell_data[63:32];
  assign neg_dz = target_position[95:64] - dwell_data[95:64];

  tile_fp32_to_bf16 u_mass (
    .value  (dwell_data[127:96]),
    .result (mass)
  );

  // Keep sign and magnitude, so that the conversion starts at its leading
  // zero count. A difference of -2^31 keeps the magnitude 2^31.
  logic        s0_sign_x, s0_sign_y, s0_sign_z;
  logic [31:0] s0_mag_x, s0_mag_y, s0_mag_z;
  logic [15:0] s0_mass;

  always_ff @(posedge pipe_clk) begin
    s0_sign_x <= dx[31];
    s0_sign_y <= dy[31];
    s0_sign_z <= dz[31];
    s0_mag_x <= dx[31] ? neg_dx : dx;
    s0_mag_y <= dy[31] ? neg_dy : dy;
    s0_mag_z <= dz[31] ? neg_dz : dz;
    s0_mass <= mass;
  end

  // Convert differences to BF16 (stage 1)
  logic [15:0] bdx, bdy, bdz;

  tile_int32_to_bf16 u_convert_x (.sign(s0_sign_x), .magnitude(s0_mag_x), .result(bdx));
  tile_int32_to_bf16 u_convert_y (.sign(s0_sign_y), .magnitude(s0_mag_y), .result(bdy));
  tile_int32_to_bf16 u_convert_z (.sign(s0_sign_z), .magnitude(s0_mag_z), .result(bdz));

  logic [15:0] s1_bdx, s1_bdy, s1_bdz, s1_mass;

  always_ff @(posedge pipe_clk) begin
    s1_bdx <= bdx;
    s1_bdy <= bdy;
    s1_bdz <= bdz;
    s1_mass <= s0_mass;
  end

  // Square the differences (stage 2)
  logic [15:0] q1, q2, q3;

  tile_bf16_mul u_square_x (.a(s1_bdx), .b(s1_bdx), .product(q1));
  tile_bf16_mul u_square_y (.a(s1_bdy), .b(s1_bdy), .product(q2));
  tile_bf16_mul u_square_z (.a(s1_bdz), .b(s1_bdz), .product(q3));

  logic [15:0] s2_q1, s2_q2, s2_q3;
  logic [15:0] s2_bdx, s2_bdy, s2_bdz, s2_mass;

  always_ff @(posedge pipe_clk) begin
    s2_q1 <= q1;
    s2_q2 <= q2;
    s2_q3 <= q3;
    s2_bdx <= s1_bdx;
    s2_bdy <= s1_bdy;
    s2_bdz <= s1_bdz;
    s2_mass <= s1_mass;
  end

  // Add partial sums, softening with its sign cleared (stages 3 and 4)
  logic [15:0] sum_xy, sum_z;

  tile_bf16_add u_sum_xy (.clk(pipe_clk), .a(s2_q1), .b(s2_q2), .sum(sum_xy));
  tile_bf16_add u_sum_z (.clk(pipe_clk), .a(s2_q3), .b({1'b0, eps2[14:0]}), .sum(sum_z));

  logic [15:0] s3_bdx, s3_bdy, s3_bdz, s3_mass;

  always_ff @(posedge pipe_clk) begin
    s3_bdx <= s2_bdx;
    s3_bdy <= s2_bdy;
    s3_bdz <= s2_bdz;
    s3_mass <= s2_mass;
  end

  logic [15:0] s4_sum_xy, s4_sum_z;
  logic [15:0] s4_bdx, s4_bdy, s4_bdz, s4_mass;

  always_ff @(posedge pipe_clk) begin
    s4_sum_xy <= sum_xy;
    s4_sum_z <= sum_z;
    s4_bdx <= s3_bdx;
    s4_bdy <= s3_bdy;
    s4_bdz <= s3_bdz;
    s4_mass <= s3_mass;
  end

  // Add up r2 (stages 5 and 6)
  logic [15:0] r2;

  tile_bf16_add u_sum_r2 (.clk(pipe_clk), .a(s4_sum_xy), .b(s4_sum_z), .sum(r2));

  logic [15:0] s5_bdx, s5_bdy, s5_bdz, s5_mass;

  always_ff @(posedge pipe_clk) begin
    s5_bdx <= s4_bdx;
    s5_bdy <= s4_bdy;
    s5_bdz <= s4_bdz;
    s5_mass <= s4_mass;
  end

  logic [15:0] s6_r2;
  logic [15:0] s6_bdx, s6_bdy, s6_bdz, s6_mass;

  always_ff @(posedge pipe_clk) begin
    s6_r2 <= r2;
    s6_bdx <= s5_bdx;
    s6_bdy <= s5_bdy;
    s6_bdz <= s5_bdz;
    s6_mass <= s5_mass;
  end

  // Look up y0, halve r2 and flag special r2 (stage 7)
  logic [15:0] y0, half_r2;

  tile_rsqrt_seed u_seed (.r2(s6_r2), .seed(y0));
  tile_bf16_mul u_half (.a(s6_r2), .b(16'h3F00), .product(half_r2));

  logic [15:0] s7_y0, s7_half;
  logic        s7_zero, s7_inf, s7_nan;
  logic [15:0] s7_bdx, s7_bdy, s7_bdz, s7_mass;

  always_ff @(posedge pipe_clk) begin
    s7_y0 <= y0;
    s7_half <= half_r2;
    s7_zero <= (s6_r2[14:7] == 8'h00);
    s7_inf <= (s6_r2[14:7] == 8'hFF) && (s6_r2[6:0] == 7'h00);
    s7_nan <= (s6_r2[14:7] == 8'hFF) && (s6_r2[6:0] != 7'h00);
    s7_bdx <= s6_bdx;
    s7_bdy <= s6_bdy;
    s7_bdz <= s6_bdz;
    s7_mass <= s6_mass;
  end

  // Square y0 (stage 8)
  logic [15:0] g;

  tile_bf16_mul u_g (.a(s7_y0), .b(s7_y0), .product(g));

  logic [15:0] s8_g, s8_half, s8_y0;
  logic        s8_zero, s8_inf, s8_nan;
  logic [15:0] s8_bdx, s8_bdy, s8_bdz, s8_mass;

  always_ff @(posedge pipe_clk) begin
    s8_g <= g;
    s8_half <= s7_half;
    s8_y0 <= s7_y0;
    s8_zero <= s7_zero;
    s8_inf <= s7_inf;
    s8_nan <= s7_nan;
    s8_bdx <= s7_bdx;
    s8_bdy <= s7_bdy;
    s8_bdz <= s7_bdz;
    s8_mass <= s7_mass;
  end

  // Multiply t = h * g (stage 9)
  logic [15:0] t;

  tile_bf16_mul u_t (.a(s8_half), .b(s8_g), .product(t));

  logic [15:0] s9_t, s9_y0;
  logic        s9_zero, s9_inf, s9_nan;
  logic [15:0] s9_bdx, s9_bdy, s9_bdz, s9_mass;

  always_ff @(posedge pipe_clk) begin
    s9_t <= t;
    s9_y0 <= s8_y0;
    s9_zero <= s8_zero;
    s9_inf <= s8_inf;
    s9_nan <= s8_nan;
    s9_bdx <= s8_bdx;
    s9_bdy <= s8_bdy;
    s9_bdz <= s8_bdz;
    s9_mass <= s8_mass;
  end

  // Subtract u = 1.5 - t (stages 10 and 11)
  logic [15:0] u;

  tile_bf16_add u_u (.clk(pipe_clk), .a(16'h3FC0), .b({!s9_t[15], s9_t[14:0]}), .sum(u));

  logic [15:0] s10_y0;
  logic        s10_zero, s10_inf, s10_nan;
  logic [15:0] s10_bdx, s10_bdy, s10_bdz, s10_mass;

  always_ff @(posedge pipe_clk) begin
    s10_y0 <= s9_y0;
    s10_zero <= s9_zero;
    s10_inf <= s9_inf;
    s10_nan <= s9_nan;
    s10_bdx <= s9_bdx;
    s10_bdy <= s9_bdy;
    s10_bdz <= s9_bdz;
    s10_mass <= s9_mass;
  end

  logic [15:0] s11_u, s11_y0;
  logic        s11_zero, s11_inf, s11_nan;
  logic [15:0] s11_bdx, s11_bdy, s11_bdz, s11_mass;

  always_ff @(posedge pipe_clk) begin
    s11_u <= u;
    s11_y0 <= s10_y0;
    s11_zero <= s10_zero;
    s11_inf <= s10_inf;
    s11_nan <= s10_nan;
    s11_bdx <= s10_bdx;
    s11_bdy <= s10_bdy;
    s11_bdz <= s10_bdz;
    s11_mass <= s10_mass;
  end

  // Refine y1 = y0 * u, forced for a special r2 (stage 12)
  logic [15:0] y1_product, y1;

  tile_bf16_mul u_y1 (.a(s11_y0), .b(s11_u), .product(y1_product));

  assign y1 = s11_nan ? 16'h7FC0 : (s11_inf || s11_zero) ? 16'h0000 : y1_product;

  // Zero the mass and the differences along with y1 for a zero r2. Every
  // later product is then +0, so the interaction adds +0 to the forces and
  // -0 to the potential, and no mask is needed at the accumulators.
  logic [15:0] s12_y1;
  logic [15:0] s12_bdx, s12_bdy, s12_bdz, s12_mass;

  always_ff @(posedge pipe_clk) begin
    s12_y1 <= y1;
    s12_bdx <= s11_zero ? 16'h0000 : s11_bdx;
    s12_bdy <= s11_zero ? 16'h0000 : s11_bdy;
    s12_bdz <= s11_zero ? 16'h0000 : s11_bdz;
    s12_mass <= s11_zero ? 16'h0000 : s11_mass;
  end

  // Square y1 and form the potential (stage 13)
  logic [15:0] y2, potential;

  tile_bf16_mul u_y2 (.a(s12_y1), .b(s12_y1), .product(y2));
  tile_bf16_mul u_potential (.a(s12_mass), .b(s12_y1), .product(potential));

  logic [15:0] s13_y2, s13_y1, s13_potential;
  logic [15:0] s13_bdx, s13_bdy, s13_bdz, s13_mass;

  always_ff @(posedge pipe_clk) begin
    s13_y2 <= y2;
    s13_y1 <= s12_y1;
    s13_potential <= potential;
    s13_bdx <= s12_bdx;
    s13_bdy <= s12_bdy;
    s13_bdz <= s12_bdz;
    s13_mass <= s12_mass;
  end

  // Cube y1 (stage 14)
  logic [15:0] y3;

  tile_bf16_mul u_y3 (.a(s13_y2), .b(s13_y1), .product(y3));

  logic [15:0] s14_y3, s14_potential;
  logic [15:0] s14_bdx, s14_bdy, s14_bdz, s14_mass;

  always_ff @(posedge pipe_clk) begin
    s14_y3 <= y3;
    s14_potential <= s13_potential;
    s14_bdx <= s13_bdx;
    s14_bdy <= s13_bdy;
    s14_bdz <= s13_bdz;
    s14_mass <= s13_mass;
  end

  // Scale by the mass (stage 15)
  logic [15:0] scale;

  tile_bf16_mul u_scale (.a(s14_mass), .b(s14_y3), .product(scale));

  logic [15:0] s15_scale, s15_potential;
  logic [15:0] s15_bdx, s15_bdy, s15_bdz;

  always_ff @(posedge pipe_clk) begin
    s15_scale <= scale;
    s15_potential <= s14_potential;
    s15_bdx <= s14_bdx;
    s15_bdy <= s14_bdy;
    s15_bdz <= s14_bdz;
  end

  // Form the forces (stage 16)
  logic [15:0] fx, fy, fz;
  logic [63:0] contribution;

  tile_bf16_mul u_fx (.a(s15_scale), .b(s15_bdx), .product(fx));
  tile_bf16_mul u_fy (.a(s15_scale), .b(s15_bdy), .product(fy));
  tile_bf16_mul u_fz (.a(s15_scale), .b(s15_bdz), .product(fz));

  assign contribution = {s15_potential, fz, fy, fx};

  // Delay to read B when PIPE_DEPTH exceeds the arithmetic stages
  logic [63:0] padded;

  generate
    if (PAD_STAGES > 0) begin : g_pad
      logic [63:0] delay [PAD_STAGES];

      always_ff @(posedge pipe_clk) begin
        delay[0] <= contribution;
        for (int stage = 1; stage < PAD_STAGES; stage++) begin
          delay[stage] <= delay[stage-1];
        end
      end

      assign padded = delay[PAD_STAGES-1];
    end else begin : g_direct
      assign padded = contribution;
    end
  endgenerate

  // Read B and widen the contribution, negating the potential
  assign read_b_slot = stage_slot[P-1];

  logic [127:0] acc_old;
  logic [127:0] acc_add;

  always_ff @(posedge pipe_clk) begin
    acc_old <= read_b_data;
    acc_add <= {!padded[63], padded[62:48], 16'h0000,
                padded[47:32], 16'h0000,
                padded[31:16], 16'h0000,
                padded[15:0], 16'h0000};
  end

  // Accumulate over three stages
  genvar field;
  generate
    for (field = 0; field < 4; field++) begin : g_accumulate
      tile_fp32_add u_add (
        .clk (pipe_clk),
        .a   (acc_old[32*field +: 32]),
        .b   (acc_add[32*field +: 32]),
        .sum (write0_data[32*field +: 32])
      );
    end
  endgenerate

  // Write back at the end of the third adder stage
  assign write0_enable = stage_valid[TAIL-1];
  assign write0_slot = stage_slot[TAIL-1];

  // Arm the checks once a reset has loaded this signature, so that a
  // power-up state which no reset has cleared yet cannot trip them.
  localparam logic [15:0] CHECKS_ARMED = 16'hA5C3;

  logic [15:0] checks_armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= CHECKS_ARMED;
    end
  end

  // Check that read B never meets a pending write-back
  always_ff @(posedge clk) begin
    if (!reset && checks_armed == CHECKS_ARMED && stage_valid[P-1]) begin
      read_b_after_write: assert (
        !((stage_valid[P] && (stage_slot[P] == read_b_slot)) ||
          (stage_valid[P+1] && (stage_slot[P+1] == read_b_slot)) ||
          (stage_valid[P+2] && (stage_slot[P+2] == read_b_slot))));
    end
  end

endmodule
