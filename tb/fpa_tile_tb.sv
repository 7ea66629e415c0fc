// Tile testbench
`timescale 1ns/1ps

module fpa_tile_tb;

  import fpa_pkg::*;

  localparam int T = TARGETS_PER_TILE;
  localparam int D = TILE_DRAIN;
  localparam int LIST_LATENCY = T + 2;
  localparam int CHAIN_LATENCY = 2;
  localparam int MAX_LINES = 1 << 16;
  localparam int RING = 64;
  localparam logic [15:0] EPS2_DEFAULT = 16'h3F80;
  localparam logic [31:0] ZERO_LINE = 32'hFFFF_FFFF;

  typedef struct packed {
    logic         valid;
    logic         last;
    logic [127:0] data;
  } list_record_t;

  typedef struct packed {
    logic        valid;
    logic [3:0]  hop;
    logic [3:0]  slot;
    logic [95:0] data;
  } target_record_t;

  typedef struct packed {
    logic         valid;
    logic         full;
    logic [3:0]   hop;
    logic [3:0]   slot;
    logic [127:0] data;
    logic         readback;
    logic [31:0]  line;
  } result_record_t;

  // run options
  real         period_ns = 1.176;
  string       test_name = "basic";
  int unsigned seed = 1;

  // dut ports
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic [SCAN_TILE-1:0] scan_in = '0;
  logic [SCAN_TILE-1:0] scan_out;
  logic [15:0]          cfg_eps2 = EPS2_DEFAULT;
  logic                 list_in_valid = 1'b0;
  logic                 list_in_last = 1'b0;
  logic [127:0]         list_in_data = '0;
  logic                 list_out_valid;
  logic                 list_out_last;
  logic [127:0]         list_out_data;
  logic                 tgt_in_valid = 1'b0;
  logic [3:0]           tgt_in_hop = '0;
  logic [3:0]           tgt_in_slot = '0;
  logic [95:0]          tgt_in_data = '0;
  logic                 tgt_out_valid;
  logic [3:0]           tgt_out_hop;
  logic [3:0]           tgt_out_slot;
  logic [95:0]          tgt_out_data;
  logic                 res_in_valid = 1'b0;
  logic                 res_in_full = 1'b0;
  logic [3:0]           res_in_hop = '0;
  logic [3:0]           res_in_slot = '0;
  logic [127:0]         res_in_data = '0;
  logic                 res_out_valid;
  logic                 res_out_full;
  logic [3:0]           res_out_hop;
  logic [3:0]           res_out_slot;
  logic [127:0]         res_out_data;

  fpa_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_eps2       (cfg_eps2),
    .list_in_valid  (list_in_valid),
    .list_in_last   (list_in_last),
    .list_in_data   (list_in_data),
    .list_out_valid (list_out_valid),
    .list_out_last  (list_out_last),
    .list_out_data  (list_out_data),
    .tgt_in_valid   (tgt_in_valid),
    .tgt_in_hop     (tgt_in_hop),
    .tgt_in_slot    (tgt_in_slot),
    .tgt_in_data    (tgt_in_data),
    .tgt_out_valid  (tgt_out_valid),
    .tgt_out_hop    (tgt_out_hop),
    .tgt_out_slot   (tgt_out_slot),
    .tgt_out_data   (tgt_out_data),
    .res_in_valid   (res_in_valid),
    .res_in_full    (res_in_full),
    .res_in_hop     (res_in_hop),
    .res_in_slot    (res_in_slot),
    .res_in_data    (res_in_data),
    .res_out_valid  (res_out_valid),
    .res_out_full   (res_out_full),
    .res_out_hop    (res_out_hop),
    .res_out_slot   (res_out_slot),
    .res_out_data   (res_out_data)
  );

  // expected chain outputs, indexed by cycle
  list_record_t   list_ring [RING] = '{default: '0};
  target_record_t target_ring [RING] = '{default: '0};
  result_record_t result_ring [RING] = '{default: '0};
  int             readback_line_at [RING] = '{default: 0};
  bit             readback_zero_at [RING] = '{default: 1'b0};

  // cycle phases
  event drive_tick;
  event fill_tick;
  event check_tick;
  int   cycle = 0;

  // reset windows
  int ignore_from = 0;
  int ignore_to = 3;
  int quiet_from = 2;
  int quiet_to = 3;
  int check_from = 3;

  // sequencing state
  int last_target_cycle;
  int last_entry_cycle;
  int last_read_cycle;
  int drain_cycle;
  int eps2_cycle;
  bit in_list;
  int next_line;
  int groups_done;

  // traffic mix
  int pass_percent;
  int readback_gap_max;
  int drain_extra_max;

  // counters
  int list_checked = 0;
  int targets_passed = 0;
  int results_passed = 0;
  int results_read = 0;

  // run options, random numbers, error reporting and case records
`include "fpa_records.svh"

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  // Two groups appended to the specials case, at one entry position E. The first
  // cancels sums to every depth of the FP32 adders, and the second takes them below
  // the normal range. Slots are independent, so the model's results for ten slots
  // serve every T up to ten.
  localparam int DIRECTED_SLOTS = 10;
  localparam logic [31:0] DIRECTED_E [3] = '{32'h4000_0000, 32'h8000_0010, 32'h1234_5678};
  localparam int DIRECTED_OFFSET [DIRECTED_SLOTS][3] = '{
    '{3, 1, 2}, '{1, 3, -1}, '{-2, -1, 5}, '{1, 1, 1}, '{5, -1, -3},
    '{-1, 7, 1}, '{2, -2, 1}, '{-4, 1, 0}, '{3, -1, -2}, '{-1, 2, 4}};
  localparam logic [6:0] DIRECTED_MANTISSA [5] = '{7'h00, 7'h35, 7'h7F, 7'h41, 7'h12};
  localparam logic [127:0] DIRECTED_RESULT [2][DIRECTED_SLOTS] = '{
   '{
    128'hbfe5c01b3e7bd817bd079fd23ea51001,
    128'hc05580093c3981cc3f3cd2093f48d6f9,
    128'hbfac80053e77241dbdf54002bbd00034,
    128'hc050501b3f46581bbd053e503f482a1b,
    128'hbfa80007bd49a03ebdb8d0153e52d803,
    128'hbfcdc00c3dbaf8023e6ad0093cf2dff9,
    128'hbfea800f3e59f01bbea7b01b3e98141b,
    128'hc048a00e3e9d3800bd487ffebf44f400,
    128'hbffc801bbda4c02ebe6a680c3ed31001,
    128'hbfeb1fff3ec330093d2ee0263cd8ffda
   },
   '{
    128'hbe3100003b8300003c8300003ca40000,
    128'hbe240000bbd300003c9e00003c1e0000,
    128'hbe7d00003d3f00003cbf000000000000,
    128'hbe640000000000003d0c00003cd20000,
    128'hbe0b0000bbfe00003b7e00003c5e0000,
    128'hbde60000000000003c3400003a900000,
    128'hbe890000000000003c7500003d750000,
    128'hbe780000bc3500003d350000bcb50000,
    128'hbe3a0000bc6600003c1900003cbf0000,
    128'hbe4200003c8100003cd700003bac0000
   }
  };

  function automatic logic [31:0] fp32(bit sign, int exponent, logic [6:0] mantissa);
    return {sign, 8'(exponent + 127), mantissa, 16'h0};
  endfunction

  function automatic logic [95:0] near_e(int dx, int dy, int dz);
    return {DIRECTED_E[2] + 32'(dz), DIRECTED_E[1] + 32'(dy), DIRECTED_E[0] + 32'(dx)};
  endfunction

  task automatic add_record(logic [3:0] op, logic [3:0] slot, logic [127:0] payload);
    stimulus[stimulus_count] = {op, slot, payload};
    stimulus_count++;
  endtask

  task automatic add_entry(logic [95:0] position, logic [31:0] mass_bits);
    add_record(4'd1, 4'd0, {mass_bits, position});
  endtask

  task automatic add_targets();
    for (int k = 0; k < T; k++)
      add_record(4'd0, 4'(k), {32'h0, near_e(-DIRECTED_OFFSET[k][0], -DIRECTED_OFFSET[k][1], -DIRECTED_OFFSET[k][2])});
  endtask

  // close the list on its last entry and read back
  task automatic end_group();
    stimulus[stimulus_count - 1][135:132] = 4'd2;
    add_record(4'd5, 4'd0, 128'h0);
  endtask

  task automatic append_directed();
    int base;
    int first;
    logic [6:0] mantissa;

    if (T > DIRECTED_SLOTS) fail_now($sformatf("directed results cover %0d slots, T is %0d", DIRECTED_SLOTS, T));
    first = stimulus_count;
    add_record(4'd4, 4'd0, 128'(EPS2_DEFAULT));

    // entries m, m/2^k, -m, -m/2^k cancel to depth k
    add_targets();
    for (int k = 1; k <= 25; k++) begin
      base = 4 + k % 5;
      mantissa = DIRECTED_MANTISSA[k % 5];
      add_entry(near_e(0, 0, 0), fp32(0, base, mantissa));
      add_entry(near_e(0, 0, 0), fp32(0, base - k, mantissa));
      add_entry(near_e(0, 0, 0), fp32(1, base, mantissa));
      add_entry(near_e(0, 0, 0), fp32(1, base - k, mantissa));
    end
    add_entry(near_e(9, -4, 2), fp32(0, 1, 7'h23));
    add_entry(near_e(-3, 11, -6), fp32(1, 2, 7'h23));
    add_entry(near_e(1, -1, 1), fp32(0, 3, 7'h23));
    end_group();

    // pairs of tiny masses whose sums fall below the normal range
    add_targets();
    for (int scale = -125; scale < -113; scale++) begin
      add_entry(near_e(0, 0, 0), fp32(0, scale, 7'h40));
      add_entry(near_e(0, 0, 0), fp32(1, scale, 7'h20));
      add_entry(near_e(0, 0, 0), fp32(1, scale, 7'h40));
      add_entry(near_e(0, 0, 0), fp32(0, scale, 7'h20));
    end
    add_entry(near_e(2, 3, -1), fp32(0, 0, 7'h11));
    end_group();
    stimulus[stimulus_count] = {4'hF, 132'h0};

    for (int group = 0; group < 2; group++)
      for (int k = 0; k < T; k++) begin
        expected[expected_count] = {4'(k), DIRECTED_RESULT[group][k]};
        expected_count++;
      end
    expected[expected_count] = {132{1'b1}};
    $display("tile bench: %0d directed records and %0d results appended", stimulus_count - first, 2 * T);
  endtask

  // sequencing state after reset
  task automatic restart_sequence();
    last_target_cycle = -1000;
    last_entry_cycle = -1000;
    last_read_cycle = -1000;
    drain_cycle = 0;
    eps2_cycle = -1000;
    in_list = 0;
    next_line = 0;
    groups_done = 0;
  endtask

  // Inputs change a tenth of a period after the edge and outputs are sampled at four tenths,
  // so no bench assignment meets a clock edge. Idle chain inputs carry random fields, so a
  // valid bit that is ignored shows as a mismatch.
  task automatic run_phases();
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.05);
      list_in_valid = 1'b0;
      list_in_last = random_word() % 2;
      list_in_data = random_wide();
      tgt_in_valid = 1'b0;
      tgt_in_hop = random_word() % 16;
      tgt_in_slot = random_word() % 16;
      tgt_in_data = random_wide();
      res_in_valid = 1'b0;
      res_in_full = random_word() % 2;
      res_in_hop = random_word() % 16;
      res_in_slot = random_word() % 16;
      res_in_data = random_wide();
      #(period_ns * 0.05);
      -> drive_tick;
      #(period_ns * 0.15);
      -> fill_tick;
      #(period_ns * 0.15);
      -> check_tick;
    end
  endtask

  // pass-through records on free chain cycles
  always @(fill_tick) begin
    if (!tgt_in_valid && chance(pass_percent)) begin
      tgt_in_valid = 1'b1;
      tgt_in_hop = 4'(random_range(1, 15));
      tgt_in_slot = random_word() % 16;
      tgt_in_data = random_wide();
    end
    if (!res_in_valid && chance(pass_percent)) begin
      res_in_valid = 1'b1;
      res_in_full = chance(50);
      res_in_hop = res_in_full ? 4'(random_word() % 16) : 4'(random_range(1, 15));
      res_in_slot = random_word() % 16;
      res_in_data = random_wide();
    end
  end

  // output checks and expectations
  always @(check_tick) begin
    int now;
    int later;
    list_record_t   list_expect;
    target_record_t target_expect;
    result_record_t result_expect;

    now = cycle % RING;
    list_expect = list_ring[now];
    target_expect = target_ring[now];
    result_expect = result_ring[now];
    list_ring[now] = '0;
    target_ring[now] = '0;
    result_ring[now] = '0;

    // check unknowns after reset
    if (cycle >= check_from && $isunknown({list_out_valid, tgt_out_valid, res_out_valid}))
      error("valid output unknown");

    // check outputs quiet in reset
    if (cycle >= quiet_from && cycle <= quiet_to) begin
      if (list_out_valid || tgt_out_valid || res_out_valid)
        error($sformatf("output valid during reset (list %b, target %b, result %b)",
                        list_out_valid, tgt_out_valid, res_out_valid));
    end else if (cycle >= check_from) begin

      // compare list chain
      if (list_out_valid !== list_expect.valid) begin
        error($sformatf("list_out_valid %b, expected %b", list_out_valid, list_expect.valid));
      end else if (list_expect.valid) begin
        if (list_out_last !== list_expect.last || list_out_data !== list_expect.data)
          error($sformatf("list entry out: last %b data %h, expected last %b data %h",
                          list_out_last, list_out_data, list_expect.last, list_expect.data));
        list_checked++;
      end

      // compare target chain
      if (tgt_out_valid !== target_expect.valid) begin
        error($sformatf("tgt_out_valid %b, expected %b", tgt_out_valid, target_expect.valid));
      end else if (target_expect.valid) begin
        if (tgt_out_hop !== target_expect.hop || tgt_out_slot !== target_expect.slot ||
            tgt_out_data !== target_expect.data)
          error($sformatf("target out: hop %0d slot %0d data %h, expected hop %0d slot %0d data %h",
                          tgt_out_hop, tgt_out_slot, tgt_out_data,
                          target_expect.hop, target_expect.slot, target_expect.data));
        targets_passed++;
      end

      // compare result chain
      if (res_out_valid !== result_expect.valid) begin
        error($sformatf("res_out_valid %b, expected %b", res_out_valid, result_expect.valid));
      end else if (result_expect.valid) begin
        if (res_out_full !== result_expect.full || res_out_hop !== result_expect.hop ||
            res_out_slot !== result_expect.slot || res_out_data !== result_expect.data) begin
          if (result_expect.readback && result_expect.line == ZERO_LINE)
            error($sformatf("slot %0d after reset: got full %b hop %0d slot %0d data %h, expected zero",
                            result_expect.slot, res_out_full, res_out_hop, res_out_slot, res_out_data));
          else if (result_expect.readback)
            error($sformatf("result line %0d slot %0d: got full %b hop %0d slot %0d {pot az ay ax} %h_%h_%h_%h, expected %h_%h_%h_%h",
                            result_expect.line, result_expect.slot, res_out_full, res_out_hop, res_out_slot,
                            res_out_data[127:96], res_out_data[95:64], res_out_data[63:32], res_out_data[31:0],
                            result_expect.data[127:96], result_expect.data[95:64],
                            result_expect.data[63:32], result_expect.data[31:0]));
          else
            error($sformatf("result passing through: full %b hop %0d slot %0d data %h, expected full %b hop %0d slot %0d data %h",
                            res_out_full, res_out_hop, res_out_slot, res_out_data,
                            result_expect.full, result_expect.hop, result_expect.slot, result_expect.data));
        end
        if (result_expect.readback) results_read++;
        else results_passed++;
      end
    end

    // schedule outputs for this cycle's inputs
    if (cycle < ignore_from || cycle > ignore_to) begin
      if (list_in_valid) begin
        later = (cycle + LIST_LATENCY) % RING;
        if (list_ring[later].valid) fail_now("list entries closer than the dwell time");
        list_ring[later] = {1'b1, list_in_last, list_in_data};
      end
      if (tgt_in_valid && tgt_in_hop != 0) begin
        later = (cycle + CHAIN_LATENCY) % RING;
        target_ring[later] = {1'b1, tgt_in_hop - 4'd1, tgt_in_slot, tgt_in_data};
      end
      if (res_in_valid) begin
        later = (cycle + CHAIN_LATENCY) % RING;
        if (res_in_full)
          result_ring[later] = {1'b1, 1'b1, res_in_hop, res_in_slot, res_in_data, 1'b0, 32'd0};
        else if (res_in_hop != 0)
          result_ring[later] = {1'b1, 1'b0, res_in_hop - 4'd1, res_in_slot, res_in_data, 1'b0, 32'd0};
        else if (readback_zero_at[now])
          result_ring[later] = {1'b1, 1'b1, 4'd0, res_in_slot, 128'd0, 1'b1, ZERO_LINE};
        else
          result_ring[later] = {1'b1, 1'b1, 4'd0, res_in_slot, expected[readback_line_at[now]][127:0],
                                1'b1, 32'(readback_line_at[now])};
      end
    end
  end

  // The tile registers rst_n at its pin. Inputs from the cycle of the fall to the cycle of
  // the rise are lost, and outputs are low from two cycles after the fall to one after the rise.
  task automatic pulse_reset(int low_cycles);
    int fall;
    fall = cycle;
    rst_n = 1'b0;
    ignore_from = fall;
    ignore_to = fall + low_cycles;
    quiet_from = fall + 2;
    quiet_to = fall + low_cycles + 1;
    for (int i = 0; i < RING; i++) begin
      if (((i - fall) % RING + RING) % RING >= 2) begin
        list_ring[i] = '0;
        target_ring[i] = '0;
        result_ring[i] = '0;
      end
    end
    repeat (low_cycles) @(drive_tick);
    rst_n = 1'b1;
    $display("tile bench: reset low in cycles %0d to %0d, released in cycle %0d", fall, cycle - 1, cycle);
    offer_after_release();
    @(drive_tick);
    restart_sequence();
  endtask

  // Chains: the tile ignores every record while it is in reset and in the first cycle
  // after, so a record presented in cycle 1 after rst_n rises is dropped and records
  // are taken from cycle 2 on. In the cycle of the rise (cycle 1), present a record on
  // every chain of a kind that leaves the tile when taken: a list entry, a target
  // passing through and a read-back of slot 0. None of them may show at the outputs.
  // Cycle 2 reads back every slot (read_zero), and those reads must be taken. Fixed
  // values keep the random sequence of the run.
  task automatic offer_after_release();
    @(fill_tick);
    #(period_ns * 0.05);
    list_in_valid = 1'b1;
    list_in_last = 1'b1;
    list_in_data = {4{32'h3F80_5A5A}};
    tgt_in_valid = 1'b1;
    tgt_in_hop = 4'd3;
    tgt_in_slot = 4'd1;
    tgt_in_data = {3{32'h0123_4567}};
    res_in_valid = 1'b1;
    res_in_full = 1'b0;
    res_in_hop = 4'd0;
    res_in_slot = 4'd0;
    res_in_data = {4{32'hA5A5_0F0F}};
  endtask

  // The register file resets to zero, so every slot reads back zero before the first load.
  task automatic read_zero();
    for (int k = 0; k < T; k++) begin
      res_in_valid = 1'b1;
      res_in_full = 1'b0;
      res_in_hop = 4'd0;
      res_in_slot = 4'(k);
      res_in_data = random_wide();
      readback_zero_at[cycle % RING] = 1'b1;
      last_read_cycle = cycle;
      @(drive_tick);
    end
    $display("tile bench: cycle %0d: %0d slots read back after reset", cycle, T);
  endtask

  // play a case, or only its first stop_entries list entries
  task automatic play_case(int stop_entries);
    int entries;
    int index;
    logic [3:0] op;
    logic [3:0] slot;
    logic [127:0] payload;
    int earliest;

    entries = 0;
    for (index = 0; index < stimulus_count; index++) begin
      op = stimulus[index][135:132];
      slot = stimulus[index][131:128];
      payload = stimulus[index][127:0];
      case (op)

        // softening between groups
        4'd4: begin
          if (in_list) fail_now($sformatf("record %0d: softening change inside a list", index));
          wait_until(drain_cycle);
          cfg_eps2 = payload[15:0];
          eps2_cycle = cycle;
        end

        // target load
        4'd0: begin
          if (in_list) fail_now($sformatf("record %0d: target load inside a list", index));
          wait_until(max2(max2(drain_cycle, last_read_cycle + 1), last_target_cycle + 1));
          tgt_in_valid = 1'b1;
          tgt_in_hop = 4'd0;
          tgt_in_slot = slot;
          tgt_in_data = payload[95:0];
          last_target_cycle = cycle;
        end

        // list entry, exactly T cycles after the previous one inside a list
        4'd1, 4'd2: begin
          if (in_list) begin
            earliest = last_entry_cycle + T;
          end else begin
            earliest = max2(last_entry_cycle + T, last_target_cycle + 1 + random_range(0, 2));
            earliest = max2(earliest, eps2_cycle + 1);
          end
          wait_until(earliest);
          if (cycle != earliest) fail_now("list entry issued late");
          list_in_valid = 1'b1;
          list_in_last = (op == 4'd2);
          list_in_data = payload;
          last_entry_cycle = cycle;
          in_list = (op == 4'd1);
          if (op == 4'd2) drain_cycle = cycle + LIST_LATENCY + D;
          entries++;
          if (stop_entries > 0 && entries == stop_entries) return;
        end

        // read back every slot from the drain cycle on
        4'd5: begin
          if (in_list) fail_now($sformatf("record %0d: read-back inside a list", index));
          wait_until(drain_cycle + (chance(75) ? 0 : random_range(1, drain_extra_max)));
          for (int k = 0; k < T; k++) begin
            if (k > 0) wait_until(cycle + 1 + (chance(70) ? 0 : random_range(1, readback_gap_max)));
            if (next_line >= expected_count) fail_now("more read-backs than expected lines");
            if (expected[next_line][131:128] != 4'(k))
              fail_now($sformatf("expected line %0d is for slot %0d, read-back slot %0d",
                                 next_line, expected[next_line][131:128], k));
            res_in_valid = 1'b1;
            res_in_full = 1'b0;
            res_in_hop = 4'd0;
            res_in_slot = 4'(k);
            res_in_data = random_wide();
            readback_line_at[cycle % RING] = next_line;
            readback_zero_at[cycle % RING] = 1'b0;
            next_line++;
          end
          last_read_cycle = cycle;
          groups_done++;
          $display("tile bench: cycle %0d: group %0d read back", cycle, groups_done);
        end

        4'd15: return;

        default: fail_now($sformatf("record %0d: unknown operation %0d", index, op));
      endcase
    end
  endtask

  initial begin
    string case_name;
    int    stop_entries;
    int    total_entries;

    // read options
    read_options();
    pass_percent = (seed % 4) * 30;
    readback_gap_max = 1 + seed % 3;
    drain_extra_max = 1 + seed % 6;
    if (test_name == "basic") pass_percent = 60;
    if (test_name == "workload") pass_percent = 90;

    case (test_name)
      "basic", "one_entry", "back_to_back", "specials", "list_lengths", "reset_mid", "workload":
        case_name = test_name;
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
    load_case("tile", case_name);
    $display("tile bench: case %s, %0d records, %0d results", case_name, stimulus_count, expected_count);
    if (test_name == "specials") append_directed();
    $display("tile bench: T %0d, drain %0d cycles, clock %.3f ns, seed %0d, pass-through %0d%%",
             T, D, period_ns, seed, pass_percent);

    fork
      run_clock();
      run_phases();
      run_watchdog(64 * stimulus_count + 20000);
    join_none

    // release reset
    restart_sequence();
    repeat (6) @(drive_tick);
    rst_n = 1'b1;
    quiet_to = cycle + 1;
    ignore_to = cycle;
    $display("tile bench: reset released in cycle %0d", cycle);
    offer_after_release();
    @(drive_tick);
    read_zero();

    // traffic, reset mid-stream, and the whole case again from the first cycle after release
    if (test_name == "reset_mid") begin
      total_entries = 0;
      for (int i = 0; i < stimulus_count; i++)
        if (stimulus[i][135:132] == 4'd1 || stimulus[i][135:132] == 4'd2) total_entries++;
      stop_entries = random_range(2, total_entries / 2);
      play_case(stop_entries);
      $display("tile bench: cycle %0d: reset after %0d list entries", cycle, stop_entries);
      repeat (random_range(0, T - 1)) @(drive_tick);
      pulse_reset(random_range(1, 6));
      read_zero();

      // Reset again once the last entry's write-backs have landed, so that it has sums to clear.
      stop_entries = random_range(2, total_entries / 2);
      play_case(stop_entries);
      wait_until(last_entry_cycle + LIST_LATENCY + PIPE_DEPTH + 4);
      $display("tile bench: cycle %0d: reset after %0d list entries and their write-backs", cycle, stop_entries);
      pulse_reset(random_range(1, 6));
      read_zero();
    end
    play_case(0);

    // drain and check
    pass_percent = 0;
    wait_until(cycle + LIST_LATENCY + CHAIN_LATENCY + 4);
    @(check_tick);
    foreach (list_ring[i])
      if (list_ring[i].valid || target_ring[i].valid || result_ring[i].valid)
        error("output still outstanding at the end");
    if (next_line != expected_count)
      error($sformatf("%0d results read back, %0d expected", next_line, expected_count));
    $display("tile bench: %0d results compared, %0d list entries, %0d targets and %0d results passed through",
             results_read, list_checked, targets_passed, results_passed);
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) begin
      $display("BENCH FAIL (%s, seed %0d): %0d errors", test_name, seed, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
