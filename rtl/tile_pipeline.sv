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
  localparam int ARITH_STAGES = 13;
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

  // Subtract positions and convert the mass (stage 0)
  logic [31:0] dx, dy, dz;
  logic [15:0] mass;

  assign dx = dwell_data[31:0] - target_position[31:0];
  assign dy = dwell_data[63:32] - target_position[63:32];
  assign dz = dwell_data[95:64] - target_position[95:64];

  tile_fp32_to_bf16 u_mass (
    .value  (dwell_data[127:96]),
    .result (mass)
  );

  logic [31:0] s0_dx, s0_dy, s0_dz;
  logic [15:0] s0_mass;

  always_ff @(posedge pipe_clk) begin
    s0_dx <= dx;
    s0_dy <= dy;
    s0_dz <= dz;
    s0_mass <= mass;
  end

  // Convert differences to BF16 (stage 1)
  logic [15:0] bdx, bdy, bdz;

  tile_int32_to_bf16 u_convert_x (.value(s0_dx), .result(bdx));
  tile_int32_to_bf16 u_convert_y (.value(s0_dy), .result(bdy));
  tile_int32_to_bf16 u_convert_z (.value(s0_dz), .result(bdz));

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

  // Add partial sums, softening with its sign cleared (stage 3)
  logic [15:0] sum_xy, sum_z;

  tile_bf16_add u_sum_xy (.a(s2_q1), .b(s2_q2), .sum(sum_xy));
  tile_bf16_add u_sum_z (.a(s2_q3), .b({1'b0, eps2[14:0]}), .sum(sum_z));

  logic [15:0] s3_sum_xy, s3_sum_z;
  logic [15:0] s3_bdx, s3_bdy, s3_bdz, s3_mass;

  always_ff @(posedge pipe_clk) begin
    s3_sum_xy <= sum_xy;
    s3_sum_z <= sum_z;
    s3_bdx <= s2_bdx;
    s3_bdy <= s2_bdy;
    s3_bdz <= s2_bdz;
    s3_mass <= s2_mass;
  end

  // Add up r2 (stage 4)
  logic [15:0] r2;

  tile_bf16_add u_sum_r2 (.a(s3_sum_xy), .b(s3_sum_z), .sum(r2));

  logic [15:0] s4_r2;
  logic [15:0] s4_bdx, s4_bdy, s4_bdz, s4_mass;

  always_ff @(posedge pipe_clk) begin
    s4_r2 <= r2;
    s4_bdx <= s3_bdx;
    s4_bdy <= s3_bdy;
    s4_bdz <= s3_bdz;
    s4_mass <= s3_mass;
  end

  // Look up y0, halve r2 and flag special r2 (stage 5)
  logic [15:0] y0, half_r2;

  tile_rsqrt_seed u_seed (.r2(s4_r2), .seed(y0));
  tile_bf16_mul u_half (.a(s4_r2), .b(16'h3F00), .product(half_r2));

  logic [15:0] s5_y0, s5_half;
  logic        s5_zero, s5_inf, s5_nan;
  logic [15:0] s5_bdx, s5_bdy, s5_bdz, s5_mass;

  always_ff @(posedge pipe_clk) begin
    s5_y0 <= y0;
    s5_half <= half_r2;
    s5_zero <= (s4_r2[14:7] == 8'h00);
    s5_inf <= (s4_r2[14:7] == 8'hFF) && (s4_r2[6:0] == 7'h00);
    s5_nan <= (s4_r2[14:7] == 8'hFF) && (s4_r2[6:0] != 7'h00);
    s5_bdx <= s4_bdx;
    s5_bdy <= s4_bdy;
    s5_bdz <= s4_bdz;
    s5_mass <= s4_mass;
  end

  // Square y0 (stage 6)
  logic [15:0] g;

  tile_bf16_mul u_g (.a(s5_y0), .b(s5_y0), .product(g));

  logic [15:0] s6_g, s6_half, s6_y0;
  logic        s6_zero, s6_inf, s6_nan;
  logic [15:0] s6_bdx, s6_bdy, s6_bdz, s6_mass;

  always_ff @(posedge pipe_clk) begin
    s6_g <= g;
    s6_half <= s5_half;
    s6_y0 <= s5_y0;
    s6_zero <= s5_zero;
    s6_inf <= s5_inf;
    s6_nan <= s5_nan;
    s6_bdx <= s5_bdx;
    s6_bdy <= s5_bdy;
    s6_bdz <= s5_bdz;
    s6_mass <= s5_mass;
  end

  // Multiply t = h * g (stage 7)
  logic [15:0] t;

  tile_bf16_mul u_t (.a(s6_half), .b(s6_g), .product(t));

  logic [15:0] s7_t, s7_y0;
  logic        s7_zero, s7_inf, s7_nan;
  logic [15:0] s7_bdx, s7_bdy, s7_bdz, s7_mass;

  always_ff @(posedge pipe_clk) begin
    s7_t <= t;
    s7_y0 <= s6_y0;
    s7_zero <= s6_zero;
    s7_inf <= s6_inf;
    s7_nan <= s6_nan;
    s7_bdx <= s6_bdx;
    s7_bdy <= s6_bdy;
    s7_bdz <= s6_bdz;
    s7_mass <= s6_mass;
  end

  // Subtract u = 1.5 - t (stage 8)
  logic [15:0] u;

  tile_bf16_add u_u (.a(16'h3FC0), .b({!s7_t[15], s7_t[14:0]}), .sum(u));

  logic [15:0] s8_u, s8_y0;
  logic        s8_zero, s8_inf, s8_nan;
  logic [15:0] s8_bdx, s8_bdy, s8_bdz, s8_mass;

  always_ff @(posedge pipe_clk) begin
    s8_u <= u;
    s8_y0 <= s7_y0;
    s8_zero <= s7_zero;
    s8_inf <= s7_inf;
    s8_nan <= s7_nan;
    s8_bdx <= s7_bdx;
    s8_bdy <= s7_bdy;
    s8_bdz <= s7_bdz;
    s8_mass <= s7_mass;
  end

  // Refine y1 = y0 * u, forced for an infinite or NaN r2 (stage 9)
  logic [15:0] y1_product, y1;

  tile_bf16_mul u_y1 (.a(s8_y0), .b(s8_u), .product(y1_product));

  assign y1 = s8_nan ? 16'h7FC0 : s8_inf ? 16'h0000 : y1_product;

  logic [15:0] s9_y1;
  logic        s9_zero;
  logic [15:0] s9_bdx, s9_bdy, s9_bdz, s9_mass;

  always_ff @(posedge pipe_clk) begin
    s9_y1 <= y1;
    s9_zero <= s8_zero;
    s9_bdx <= s8_bdx;
    s9_bdy <= s8_bdy;
    s9_bdz <= s8_bdz;
    s9_mass <= s8_mass;
  end

  // Square y1 and form the potential (stage 10)
  logic [15:0] y2, potential;

  tile_bf16_mul u_y2 (.a(s9_y1), .b(s9_y1), .product(y2));
  tile_bf16_mul u_potential (.a(s9_mass), .b(s9_y1), .product(potential));

  logic [15:0] s10_y2, s10_y1, s10_potential;
  logic        s10_zero;
  logic [15:0] s10_bdx, s10_bdy, s10_bdz, s10_mass;

  always_ff @(posedge pipe_clk) begin
    s10_y2 <= y2;
    s10_y1 <= s9_y1;
    s10_potential <= potential;
    s10_zero <= s9_zero;
    s10_bdx <= s9_bdx;
    s10_bdy <= s9_bdy;
    s10_bdz <= s9_bdz;
    s10_mass <= s9_mass;
  end

  // Cube y1 (stage 11)
  logic [15:0] y3;

  tile_bf16_mul u_y3 (.a(s10_y2), .b(s10_y1), .product(y3));

  logic [15:0] s11_y3, s11_potential;
  logic        s11_zero;
  logic [15:0] s11_bdx, s11_bdy, s11_bdz, s11_mass;

  always_ff @(posedge pipe_clk) begin
    s11_y3 <= y3;
    s11_potential <= s10_potential;
    s11_zero <= s10_zero;
    s11_bdx <= s10_bdx;
    s11_bdy <= s10_bdy;
    s11_bdz <= s10_bdz;
    s11_mass <= s10_mass;
  end

  // Scale by the mass (stage 12)
  logic [15:0] scale;

  tile_bf16_mul u_scale (.a(s11_mass), .b(s11_y3), .product(scale));

  logic [15:0] s12_scale, s12_potential;
  logic        s12_zero;
  logic [15:0] s12_bdx, s12_bdy, s12_bdz;

  always_ff @(posedge pipe_clk) begin
    s12_scale <= scale;
    s12_potential <= s11_potential;
    s12_zero <= s11_zero;
    s12_bdx <= s11_bdx;
    s12_bdy <= s11_bdy;
    s12_bdz <= s11_bdz;
  end

  // Form the forces (stage 13)
  logic [15:0] fx_product, fy_product, fz_product;
  logic [64:0] contribution;

  tile_bf16_mul u_fx (.a(s12_scale), .b(s12_bdx), .product(fx_product));
  tile_bf16_mul u_fy (.a(s12_scale), .b(s12_bdy), .product(fy_product));
  tile_bf16_mul u_fz (.a(s12_scale), .b(s12_bdz), .product(fz_product));

  assign contribution = {s12_zero, s12_potential, fz_product, fy_product, fx_product};

  // Delay to read B when PIPE_DEPTH exceeds the arithmetic stages
  logic [64:0] padded;

  generate
    if (PAD_STAGES > 0) begin : g_pad
      logic [64:0] delay [PAD_STAGES];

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
  logic         acc_zero;

  always_ff @(posedge pipe_clk) begin
    acc_old <= read_b_data;
    acc_add <= {!padded[63], padded[62:48], 16'h0000,
                padded[47:32], 16'h0000,
                padded[31:16], 16'h0000,
                padded[15:0], 16'h0000};
    acc_zero <= padded[64];
  end

  // Add +0 for a zero r2, which makes the potential term -0. The choice is
  // made here, after the stage register, to keep it off the product path.
  logic [127:0] acc_term;

  assign acc_term = acc_zero ? {32'h80000000, 96'h0} : acc_add;

  // Accumulate over three stages
  genvar field;
  generate
    for (field = 0; field < 4; field++) begin : g_accumulate
      tile_fp32_add u_add (
        .clk (pipe_clk),
        .a   (acc_old[32*field +: 32]),
        .b   (acc_term[32*field +: 32]),
        .sum (write0_data[32*field +: 32])
      );
    end
  endgenerate

  // Write back at the end of the third adder stage
  assign write0_enable = stage_valid[TAIL-1];
  assign write0_slot = stage_slot[TAIL-1];

  // Check that read B never meets a pending write-back
  always_ff @(posedge clk) begin
    if (!reset && stage_valid[P-1]) begin
      read_b_after_write: assert (
        !((stage_valid[P] && (stage_slot[P] == read_b_slot)) ||
          (stage_valid[P+1] && (stage_slot[P+1] == read_b_slot)) ||
          (stage_valid[P+2] && (stage_slot[P+2] == read_b_slot))));
    end
  end

endmodule
