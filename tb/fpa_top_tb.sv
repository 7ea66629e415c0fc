// Array testbench
`timescale 1ns/1ps

module fpa_top_tb;

  import fpa_pkg::*;

  localparam int T = TARGETS_PER_TILE;
  localparam int GROUP_SIZE = GROUP_TARGETS;
  localparam int MAX_LINES = 1 << 14;
  localparam int MAX_GROUPS = 256;
  localparam int MAX_SEGMENTS = 1024;
  localparam real REG_PERIOD_NS = 5.0;
  localparam logic [31:0] ID_VALUE = 32'h4650_4100 | 32'(T);
  localparam logic [15:0] EPS2_RESET = 16'h3F80;

  // The softening value of a group becomes active at its LOAD, which waits SETTLE
  // cycles after the previous group's last entry. LOADED_WAIT adds the crossing.
  localparam int SETTLE = TILES * (T + 2) + T + PIPE_DEPTH + 4;
  localparam int LOADED_WAIT = 400;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_EPS2 = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_GROUPS = 12'h00C;
  localparam logic [11:0] ADDR_INTERACTIONS = 12'h010;
  localparam logic [11:0] ADDR_REVISION = 12'h014;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0104;

  // status bits
  localparam int COMPUTE_RESET = 0;
  localparam int CONFIG_PENDING = 1;
  localparam int ORPHAN = 2;
  localparam int OVERFLOW = 3;
  localparam int LAST_ON_TARGET = 4;
  localparam int NONFINITE = 5;
  localparam int NONFINITE_MASS = 6;
  localparam logic [31:0] STICKY_MASK = 32'h7C;
  localparam logic [31:0] LINK_EVENTS = 32'h5C;

  // A copy of an event reaches STATUS at most this many reg_clk cycles after it
  localparam int STATUS_LAG = 12;

  // run options
  real         period_ns = 1.176;
  string       test_name = "basic";
  string       name_of_case;
  int unsigned seed = 1;

  // dut ports
  logic                clk = 1'b0;
  logic                reg_clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                reg_rst_n = 1'b0;
  logic                scan_en = 1'b0;
  logic [SCAN_TOP-1:0] scan_in = '0;
  logic [SCAN_TOP-1:0] scan_out;
  logic                west_valid = 1'b0;
  logic                west_kind = 1'b0;
  logic                west_last = 1'b0;
  logic [127:0]        west_data = '0;
  logic                west_ready;
  logic                east_valid;
  logic                east_last;
  logic [127:0]        east_data;
  logic                east_credit = 1'b0;
  logic                reg_req = 1'b0;
  logic                reg_we = 1'b0;
  logic [11:0]         reg_addr = '0;
  logic [31:0]         reg_wdata = '0;
  logic                reg_ack;
  logic [31:0]         reg_rdata;

  fpa_top dut (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .west_valid  (west_valid),
    .west_kind   (west_kind),
    .west_last   (west_last),
    .west_data   (west_data),
    .west_ready  (west_ready),
    .east_valid  (east_valid),
    .east_last   (east_last),
    .east_data   (east_data),
    .east_credit (east_credit),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  // groups and compute-reset epochs from the vectors
  int group_count;
  int group_first_line [MAX_GROUPS];
  int group_lines [MAX_GROUPS];
  int group_entries [MAX_GROUPS];
  int epoch_first_group [MAX_GROUPS];
  int epoch_count;
  int line_group [MAX_LINES];

  // cycle phases
  event drive_tick;
  event check_tick;
  event reg_tick;
  event reg_check_tick;
  int   cycle = 0;
  int   reg_cycle = 0;
  bit   west_clear = 0;

  // reset windows
  int quiet_from = 4;
  int quiet_to = 1 << 30;
  int spurious_from = 3;
  int spurious_to = 1 << 30;
  int reg_quiet_from = 4;
  int reg_quiet_to = 1 << 30;
  int attempt_cycle = -1;
  bit reg_released = 0;

  // east link and credits of the current epoch
  int epoch = 0;
  int epoch_end_line = 0;
  int next_line = 0;
  int granted = 0;
  int received = 0;
  int needed = 0;
  bit credit_enabled = 0;
  bit credit_counted = 0;
  int credit_start = 1 << 30;
  int credit_percent;
  int credit_limit;
  bit spurious_credits;
  bit first_credit_forced;
  int results_total = 0;
  int groups_finished = 0;

  // west link
  int  gap_percent;
  int  gap_max;
  int  insert_percent;
  bit  fast_group = 0;
  int  reset_rise = 0;
  bit  group_open = 0;
  int  open_targets = 0;
  int  open_entries = 0;
  int  inserted_targets = 0;
  int  closed_groups = 0;
  int  last_accept_cycle = 0;
  int  accepted_total = 0;
  int  accept_cycles [$];

  // list buffer segments mirrored for the throughput window
  int  segment_count = 0;
  bit  segment_open = 0;
  int  segment_group [MAX_SEGMENTS];
  int  segment_records [MAX_SEGMENTS];
  int  segment_targets [MAX_SEGMENTS];
  int  segment_start [MAX_SEGMENTS];

  // register port
  int          reg_phase = 0;
  logic [15:0] eps2_value = EPS2_RESET;
  bit          config_wait = 0;
  real         write_start_ns = -1.0;
  real         previous_write_ns = -1.0;
  logic [31:0] sticky_expected = '0;
  logic [31:0] sticky_known = STICKY_MASK;

  // status checks of the case
  int          event_edge [7] = '{default: -1000};
  int          request_edge = 0;
  int          background_checks = 0;
  int          ready_low_from = -1;
  int          record_rise = 0;
  int          record_cycle = 0;
  int          decoy_percent = 0;
  int          decoys = 0;

  // directed sequences after the case
  bit          zero_results = 0;
  bit          collect_results = 0;
  logic [128:0] collected [$];
  int          tail_epoch = 0;
  int          tail_entries = 0;
  int          tail_groups = 0;
  bit          tail_stop = 0;
  bit          tail_sending = 0;

  // run options, random numbers, error reporting and case records
`include "fpa_records.svh"

  // Full groups appended to the full_group case, each with results known without the
  // model. With zero softening and every entry at one position E:
  //  - targets at E: r2 is zero, every interaction adds nothing and results are zero
  //  - entries m, m/2^k, -m, -m/2^k (k up to 16): sums cancel to depth k and end at +0
  //  - an Inf mass with dz = 0: ax, ay are Inf of the sign of dx, dy, az NaN, pot -Inf
  //  - targets at dx = +-1, so y1 is within 2% of one: two masses of 3.39e38 take ax
  //    and pot beyond the range, and masses of 1.5 and -1.25 times 2^-126 take them below it
  // Then Inf softening gives y1 = +0 and zero results for finite masses, and NaN
  // softening gives the canonical NaN in every field.
  localparam int DIRECTED_DEPTH = 16;
  localparam logic [31:0] FP32_INF = 32'h7F80_0000;
  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;

  task automatic add_record(logic [3:0] op, logic [127:0] payload);
    if (stimulus_count + 2 >= MAX_LINES) fail_now("no room for the directed groups");
    stimulus[stimulus_count] = {op, 4'h0, payload};
    stimulus_count++;
  endtask

  task automatic add_result(bit last, logic [127:0] data);
    expected[expected_count] = {3'b000, last, data};
    expected_count++;
  endtask

  // full group at dx = +-1 from E with two entries at E
  task automatic add_unit_group(logic [31:0] first_mass, logic [31:0] second_mass, logic [31:0] ax_plus,
                                logic [31:0] pot);
    logic [95:0] center;
    bit          minus;
    center = random_wide();
    for (int t = 0; t < GROUP_SIZE; t++) begin
      minus = chance(50);
      add_record(4'd0, {32'(random_word()), center[95:32], center[31:0] - (minus ? -32'd1 : 32'd1)});
      add_result(t == GROUP_SIZE - 1, {pot, 32'h0, 32'h0, ax_plus | {minus, 31'h0}});
    end
    add_record(4'd1, {first_mass, center});
    add_record(4'd2, {second_mass, center});
  endtask

  // full group at random positions with finite masses but the last
  task automatic add_random_group(int entries, logic [31:0] last_mass, logic [127:0] result);
    for (int t = 0; t < GROUP_SIZE; t++) begin
      add_record(4'd0, random_wide());
      add_result(t == GROUP_SIZE - 1, result);
    end
    for (int j = 0; j < entries; j++)
      add_record(4'd1, {random_word() & 32'hBF7F_FFFF, random_word(), random_word(), random_word()});
    add_record(4'd2, {last_mass, random_word(), random_word(), random_word()});
  endtask

  task automatic append_directed();
    logic [95:0]  center;
    logic [31:0]  dx;
    logic [31:0]  dy;
    logic [31:0]  mass_bits;
    int           exponent;
    int           first;

    first = stimulus_count;
    center = random_wide();
    add_record(4'd4, 128'h0);

    // targets at E
    for (int t = 0; t < GROUP_SIZE; t++) add_record(4'd0, {32'(random_word()), center});
    for (int j = 0; j < 5; j++)
      add_record(j == 4 ? 4'd2 : 4'd1, {1'b0, 8'(random_range(100, 150)), 23'(random_word()), center});
    for (int t = 0; t < GROUP_SIZE; t++) add_result(t == GROUP_SIZE - 1, 128'h0);

    // cancelling masses, targets anywhere
    for (int t = 0; t < GROUP_SIZE; t++) add_record(4'd0, random_wide());
    for (int k = 1; k <= DIRECTED_DEPTH; k++) begin
      exponent = 127 + random_range(-8, 8);
      mass_bits = {1'b0, 8'(exponent), 7'(random_word()), 16'h0};
      add_record(4'd1, {mass_bits, center});
      add_record(4'd1, {mass_bits - {1'b0, 8'(k), 23'h0}, center});
      add_record(4'd1, {mass_bits | 32'h8000_0000, center});
      add_record(k == DIRECTED_DEPTH ? 4'd2 : 4'd1, {(mass_bits - {1'b0, 8'(k), 23'h0}) | 32'h8000_0000, center});
    end
    for (int t = 0; t < GROUP_SIZE; t++) add_result(t == GROUP_SIZE - 1, 128'h0);

    // Inf mass
    for (int t = 0; t < GROUP_SIZE; t++) begin
      dx = 32'(random_range(1, 1 << 30));
      dy = 32'(random_range(1, 1 << 30));
      if (chance(50)) dx = -dx;
      if (chance(50)) dy = -dy;
      add_record(4'd0, {32'(random_word()), center[95:64], center[63:32] - dy, center[31:0] - dx});
      add_result(t == GROUP_SIZE - 1, {FP32_INF | 32'h8000_0000, FP32_NAN, FP32_INF | {dy[31], 31'h0},
                                       FP32_INF | {dx[31], 31'h0}});
    end
    add_record(4'd2, {FP32_INF, center});

    // sums beyond and below the range
    add_unit_group(32'h7F7F_0000, 32'h7F7F_0000, FP32_INF, 32'hFF80_0000);
    add_unit_group(32'h00C0_0000, 32'h80A0_0000, 32'h0, 32'h8000_0000);

    // Inf and NaN softening
    add_record(4'd4, 128'h7F80);
    add_random_group(3, 32'h3F80_0000, 128'h0);
    add_record(4'd4, 128'h7FC1);
    add_random_group(3, FP32_NAN | 32'(random_range(1, 255)), {FP32_NAN, FP32_NAN, FP32_NAN, FP32_NAN});

    stimulus[stimulus_count] = {4'hF, 132'h0};
    expected[expected_count] = {132{1'b1}};
    $display("top bench: %0d directed records appended", stimulus_count - first);
  endtask

  // group, entry and epoch counts of the case
  task automatic parse_case();
    bit open;
    int groups;
    int first;

    open = 0;
    groups = 0;
    epoch_count = 1;
    epoch_first_group[0] = 0;
    for (int i = 0; i < stimulus_count; i++) begin
      case (stimulus[i][135:132])
        4'd0, 4'd3: begin
          if (!open) begin
            if (groups == MAX_GROUPS) fail_now("too many groups");
            group_entries[groups] = 0;
          end
          open = 1;
        end
        4'd1, 4'd2: begin
          if (open) begin
            group_entries[groups]++;
            if (stimulus[i][135:132] == 4'd2) begin
              open = 0;
              groups++;
            end
          end
        end
        4'd8: begin
          if (open) fail_now($sformatf("record %0d: compute reset inside a group", i));
          epoch_first_group[epoch_count] = groups;
          epoch_count++;
        end
        4'd4, 4'd5, 4'd6, 4'd7, 4'd9: ;
        default: fail_now($sformatf("record %0d: unknown operation %0d", i, stimulus[i][135:132]));
      endcase
    end
    if (open) fail_now("stimulus ends inside a group");
    group_count = groups;
    epoch_first_group[epoch_count] = groups;

    // split the expected lines at each east_last
    groups = 0;
    first = 0;
    for (int i = 0; i < expected_count; i++) begin
      line_group[i] = groups;
      if (expected[i][128]) begin
        if (groups == MAX_GROUPS) fail_now("too many result groups");
        group_first_line[groups] = first;
        group_lines[groups] = i + 1 - first;
        groups++;
        first = i + 1;
      end
    end
    if (first != expected_count) fail_now("expected results end without east_last");
    if (groups != group_count)
      fail_now($sformatf("stimulus has %0d groups, expected results have %0d", group_count, groups));
    line_group[expected_count] = group_count;
    group_first_line[group_count] = expected_count;
    $display("top bench: case %s, %0d records, %0d groups, %0d results, %0d compute reset epochs",
             name_of_case, stimulus_count, group_count, expected_count, epoch_count);
  endtask

  // register clock
  task automatic run_reg_clock(real phase_ns);
    #(phase_ns);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  endtask

  // Inputs change a tenth of a period after the edge and outputs are sampled at four tenths,
  // so no bench assignment meets a clock edge.
  task automatic run_phases();
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.05);
      if (west_clear) begin
        west_valid = 1'b0;
        west_kind = random_word() % 2;
        west_last = random_word() % 2;
        west_data = random_wide();
        west_clear = 0;
      end
      #(period_ns * 0.05);
      -> drive_tick;
      #(period_ns * 0.3);
      -> check_tick;
    end
  endtask

  // register clock phases
  task automatic run_reg_phases();
    forever begin
      @(posedge reg_clk);
      reg_cycle++;
      #(REG_PERIOD_NS * 0.2);
      -> reg_tick;
      #(REG_PERIOD_NS * 0.4);
      -> reg_check_tick;
    end
  endtask

  // The block ignores credit pulses from the fourth edge after rst_n falls to the third edge
  // after it rises. Such pulses are sent only in some runs and are never counted as granted.
  always @(drive_tick) begin
    east_credit = 1'b0;
    credit_counted = 0;
    if (spurious_credits && cycle >= spurious_from && cycle <= spurious_to && chance(30)) begin
      east_credit = 1'b1;
    end else if (credit_enabled && cycle >= credit_start && granted < needed &&
                 granted - received < credit_limit) begin
      if ((first_credit_forced && cycle == credit_start) || chance(credit_percent)) begin
        east_credit = 1'b1;
        credit_counted = 1;
        granted++;
      end
    end
  end

  // check results, and outputs low while the compute domain is in reset
  always @(check_tick) begin
    int granted_before;

    // the record held since the compute reset is still offered in cycle 4 after rst_n
    // rises, the first cycle in which the release reaches the compute logic
    if (cycle == attempt_cycle && west_valid !== 1'b1)
      error("no west record offered in cycle 4 after the compute reset's release");

    if (cycle >= quiet_from && cycle <= quiet_to) begin
      if (west_ready !== 1'b0 || east_valid !== 1'b0)
        error($sformatf("compute reset: west_ready %b, east_valid %b", west_ready, east_valid));
    end else if (cycle >= 4 && $isunknown({west_ready, east_valid})) begin
      error("west_ready or east_valid unknown");
    end else if (cycle >= 4 && east_valid) begin
      granted_before = granted - (credit_counted ? 1 : 0);
      received++;
      if (received > granted_before)
        error($sformatf("result %0d sent with %0d credits granted", received, granted_before));
      if (zero_results) begin
        if (east_data !== 128'h0) error($sformatf("result %h of a cancelling group, expected zero", east_data));
        results_total++;
      end else if (collect_results) begin
        collected.push_back({east_last, east_data});
        results_total++;
      end else if (next_line >= epoch_end_line) begin
        error($sformatf("unexpected result: last %b data %h", east_last, east_data));
      end else begin
        if (east_last !== expected[next_line][128] || east_data !== expected[next_line][127:0])
          error($sformatf("result line %0d (group %0d): last %b {pot az ay ax} %h_%h_%h_%h, expected last %b %h_%h_%h_%h",
                          next_line, line_group[next_line], east_last,
                          east_data[127:96], east_data[95:64], east_data[63:32], east_data[31:0],
                          expected[next_line][128], expected[next_line][127:96], expected[next_line][95:64],
                          expected[next_line][63:32], expected[next_line][31:0]));
        for (int field = 0; field < 4; field++)
          if (east_data[32 * field + 23 +: 8] == 8'hFF) set_sticky(NONFINITE);
        results_total++;
        if (expected[next_line][128]) begin
          groups_finished++;
          $display("top bench: cycle %0d: group %0d complete, %0d results", cycle, line_group[next_line],
                   group_lines[line_group[next_line]]);
        end
        next_line++;
      end
    end
  end

  // register acknowledge rules
  always @(reg_check_tick) begin
    if (reg_cycle >= reg_quiet_from && reg_cycle <= reg_quiet_to) begin
      if (reg_ack !== 1'b0) error("reg_ack high during register reset");
    end else if (reg_cycle > reg_quiet_to && reg_phase == 0 && reg_ack !== 1'b0) begin
      error("reg_ack high with no request");
    end
  end

  // first cycle of the current west_ready low run
  always @(check_tick) begin
    if (west_ready === 1'b1) ready_low_from = -1;
    else if (ready_low_from < 0) ready_low_from = cycle;
  end

  // wait for reg_ack at a level, for 64 reg_clk cycles at most
  task automatic wait_reg_ack(logic level, string message);
    int waited;
    waited = 0;
    do begin
      @(reg_tick);
      waited++;
      if (waited > 64) fail_now(message);
    end while (reg_ack !== level);
  endtask

  // phases 3 and 4: drop reg_req, change the other inputs, and wait for reg_ack to fall
  task automatic end_access(string what);
    reg_req = 1'b0;
    reg_phase = 2;
    reg_we = random_word() % 2;
    reg_addr = 12'(random_word());
    reg_wdata = random_word();
    wait_reg_ack(1'b0, $sformatf("reg_ack stays high for %s", what));
    reg_phase = 0;
  endtask

  // four-phase register access
  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data);
    int hold;

    wait (reg_released);
    @(reg_tick);
    reg_we = write;
    reg_addr = address | 12'(random_word() % 4);
    reg_wdata = write_data;
    reg_req = 1'b1;
    reg_phase = 1;
    request_edge = reg_cycle + 1;
    if (write && address == ADDR_EPS2) begin
      previous_write_ns = write_start_ns;
      write_start_ns = $realtime;
    end
    wait_reg_ack(1'b1, $sformatf("no reg_ack for address %h", address));
    read_data = reg_rdata;
    if (write && read_data !== 32'h0) error($sformatf("write to %h returned read data %h", address, read_data));

    // hold the request after the acknowledge in some accesses
    hold = chance(25) ? random_range(1, 3) : 0;
    repeat (hold) begin
      @(reg_tick);
      if (reg_ack !== 1'b1 || reg_rdata !== read_data)
        error($sformatf("address %h: reg_ack %b, reg_rdata %h while reg_req is held, expected 1, %h",
                        address, reg_ack, reg_rdata, read_data));
    end
    end_access($sformatf("address %h", address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] read_data);
    reg_access(1'b0, address, 32'(random_word()), read_data);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] write_data);
    logic [31:0] ignored;
    reg_access(1'b1, address, write_data, ignored);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] read_data;
    reg_read(address, read_data);
    if (read_data !== value) error($sformatf("%s: read %h, expected %h", what, read_data, value));
  endtask

  // poll STATUS until the given bits read as wanted
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads++;
      if (reads > 200) fail_now($sformatf("STATUS %h never shows %s", status, what));
    end while ((status & mask) !== value);
  endtask

  // wait until the first `count` groups have left or been dropped
  task automatic wait_groups(int count);
    while (line_group[next_line] < count) @(check_tick);
  endtask

  // new compute epoch after a reset
  task automatic start_epoch(int rise_cycle);
    int first_line;
    first_line = group_first_line[epoch_first_group[epoch]];
    if (next_line < first_line) begin
      $display("top bench: cycle %0d: groups %0d to %0d dropped by the compute reset", cycle,
               line_group[next_line], epoch_first_group[epoch] - 1);
    end
    next_line = first_line;
    epoch_end_line = group_first_line[epoch_first_group[epoch + 1]];
    needed = epoch_end_line - first_line;
    granted = 0;
    received = 0;
    credit_start = rise_cycle + 7;
    reset_rise = rise_cycle;
    credit_enabled = 1;
  endtask

  // sticky bits seen before a reset may or may not survive it
  task automatic forget_sticky();
    sticky_known = sticky_known & ~sticky_expected;
  endtask

  task automatic set_sticky(int bit_index);
    sticky_expected[bit_index] = 1'b1;
    event_edge[bit_index] = reg_cycle + 1;
  endtask

  // west walker
  task automatic send_west(logic kind, logic last, logic [127:0] data, logic [3:0] op);
    int gap;
    gap = (fast_group || !chance(gap_percent)) ? 0 : random_range(1, gap_max);
    repeat (gap) @(drive_tick);
    @(drive_tick);

    // Offer a list entry with an Inf or NaN mass while west_ready is low, and put the
    // record in its place in the first cycle in which west_ready is high. It is never
    // transferred, so it must not set NONFINITE_MASS.
    if (west_ready === 1'b0 && decoy_percent > 0 && chance(decoy_percent)) begin
      west_valid = 1'b1;
      west_kind = 1'b1;
      west_last = chance(50);
      west_data = {1'b0, 8'hFF, 23'(random_word()), 96'(random_wide())} | {chance(50), 127'h0};
      decoys++;
      do @(drive_tick); while (west_ready !== 1'b1);
    end
    west_valid = 1'b1;
    west_kind = kind;
    west_last = last;
    west_data = data;
    do @(check_tick); while (west_ready !== 1'b1);
    west_clear = 1;
    if (fast_group && (op == 4'd0 || op == 4'd3) && !group_open)
      $display("top bench: cycle %0d: first record taken, cycle %0d after rst_n rose", cycle, cycle - reset_rise + 1);
    last_accept_cycle = cycle;
    accepted_total++;
    accept_cycles.push_back(cycle);
    record_accepted(op, data);
  endtask

  // mirror of groups, events and bank segments
  task automatic record_accepted(logic [3:0] op, logic [127:0] data);
    bit stored;
    bit ends_group;
    stored = 0;
    ends_group = 0;

    // judge the FP32 mass of every list record, stored or dropped
    if ((op == 4'd1 || op == 4'd2) && data[126:119] == 8'hFF) set_sticky(NONFINITE_MASS);

    if (op == 4'd0 || op == 4'd3) begin
      if (op == 4'd3) set_sticky(LAST_ON_TARGET);
      if (!group_open) begin
        open_targets = 0;
        open_entries = 0;
      end
      group_open = 1;
      if (open_entries > 0 || open_targets == GROUP_SIZE) begin
        set_sticky(OVERFLOW);
      end else begin
        open_targets++;
        stored = 1;
      end
    end else if (!group_open) begin
      set_sticky(ORPHAN);
    end else begin
      stored = 1;
      open_entries++;
      if (op == 4'd2) begin
        ends_group = 1;
        group_open = 0;
        closed_groups++;
        fast_group = 0;
      end
    end
    if (stored) begin
      if (!segment_open) begin
        if (segment_count == MAX_SEGMENTS) fail_now("too many segments");
        segment_group[segment_count] = ends_group ? closed_groups - 1 : closed_groups;
        segment_records[segment_count] = 0;
        segment_targets[segment_count] = 0;
        segment_start[segment_count] = -1;
        segment_count++;
        segment_open = 1;
      end
      segment_records[segment_count - 1]++;
      if (op == 4'd0 || op == 4'd3) segment_targets[segment_count - 1]++;
      if (segment_records[segment_count - 1] == 16) segment_start[segment_count - 1] = cycle;
      if (segment_records[segment_count - 1] == BANK_RECORDS || ends_group) segment_open = 0;
    end
  endtask

  // EPS2 write, with the read-back wait before the next group record
  task automatic write_eps2(logic [15:0] value);
    reg_write(ADDR_EPS2, {16'(random_word()), value});
    if (config_wait)
      $display("top bench: cycle %0d: EPS2 %h written %.1f ns after the previous write", cycle, value,
               write_start_ns - previous_write_ns);
    else
      $display("top bench: cycle %0d: EPS2 %h written", cycle, value);
    eps2_value = value;
    config_wait = 1;
  endtask

  // Wait until the group before the last one has sent its results and the last one
  // has been taken in whole. LOADED_WAIT later the last group has been loaded and
  // holds its softening value, whatever the register side does next.
  task automatic wait_last_loaded();
    wait_groups(closed_groups - 1);
    wait_until(cycle + LOADED_WAIT);
    $display("top bench: cycle %0d: group %0d loaded", cycle, closed_groups - 1);
  endtask

  task automatic settle_config();
    wait (background_checks == 0);
    wait_groups(closed_groups);
    wait_status(32'h3, 32'h0, "the configuration crossed");
    reg_expect(ADDR_EPS2, {16'h0, eps2_value}, "EPS2");
    config_wait = 0;
  endtask

  // The record at index, the first west record after a compute reset, presented while
  // west_ready must be low and held until it is taken (a sender may raise and hold
  // west_valid while west_ready is low). The main loop's send_west then holds the same
  // record. It must not be taken while the compute domain is in reset, nor in the first
  // cycle after the release reaches the logic, nor before a configuration has crossed.
  task automatic present_record(int index);
    logic [3:0] op;
    op = stimulus[index][135:132];
    if (index >= stimulus_count || op > 4'd3)
      fail_now($sformatf("record %0d after a compute reset is not a west record", index));
    west_valid = 1'b1;
    west_kind = op == 4'd1 || op == 4'd2;
    west_last = op == 4'd2 || op == 4'd3;
    west_data = stimulus[index][127:0];
  endtask

  // compute reset in mid-traffic, alone (reg_rst_n stays high)
  task automatic compute_reset(bit long_pulse, int next_index);
    int          fall;
    int          rise;
    int          delay;
    logic [31:0] status;
    int          reads;

    delay = random_range(0, 300);
    while (delay > 0 && line_group[next_line] < closed_groups) begin
      @(drive_tick);
      delay--;
    end
    @(drive_tick);
    fall = cycle;
    rst_n = 1'b0;
    credit_enabled = 0;
    quiet_from = fall + 3;
    quiet_to = 1 << 30;
    spurious_from = fall + 3;
    spurious_to = 1 << 30;
    if (long_pulse) begin
      wait_until(fall + 3);
      present_record(next_index);

      // read STATUS and the counters during the reset
      wait_until(fall + 12);
      reads = 0;
      do begin
        reg_read(ADDR_STATUS, status);
        reads++;
        if (reads > 40) fail_now("STATUS.COMPUTE_RESET not seen during compute reset");
      end while (status[COMPUTE_RESET] !== 1'b1);
      if (status[31:2] !== 30'h0)
        error($sformatf("STATUS %h during compute reset: sticky copies not held at 0", status));
      reg_expect(ADDR_GROUPS, 32'h0, "GROUPS during compute reset");
      reg_expect(ADDR_INTERACTIONS, 32'h0, "INTERACTIONS during compute reset");
      @(drive_tick);
    end else begin
      repeat (2) @(drive_tick);
    end
    rise = cycle;
    rst_n = 1'b1;
    quiet_to = rise + 3;
    spurious_to = rise + 2;
    attempt_cycle = rise + 3;
    $display("top bench: compute reset from cycle %0d to %0d (%.2f ns low)", fall, rise,
             (rise - fall) * period_ns);
    if (!long_pulse) begin
      wait_until(fall + 3);
      present_record(next_index);
    end
    wait_until(fall + 4 > rise + 2 ? fall + 4 : rise + 2);
    epoch++;
    start_epoch(rise);

    // Events before a reset in which COMPUTE_RESET was read as 1 are lost.
    if (long_pulse) begin
      sticky_expected = '0;
      sticky_known = STICKY_MASK;
      event_edge = '{default: -1000};
    end else begin
      forget_sticky();
    end
    fast_group = 1;
  endtask

  // Finish a read whose reg_req is already high: reg_ack must be high by the reg_tick
  // after edge deadline, with the read data, and must fall after reg_req drops.
  task automatic finish_held_read(int deadline, logic [31:0] value, string what);
    while (reg_ack !== 1'b1 && reg_cycle < deadline) @(reg_tick);
    if (reg_ack !== 1'b1) begin
      error($sformatf("%s: no reg_ack by reg_clk edge %0d (reg_clk cycle %0d)", what, deadline, reg_cycle));
      wait_reg_ack(1'b1, $sformatf("%s: no reg_ack", what));
    end
    if (reg_rdata !== value) error($sformatf("%s: read %h, expected %h", what, reg_rdata, value));
    end_access(what);
  endtask

  // Register reset alone (rst_n stays high), twice while the last group streams.
  // reg_ack is low from the third reg_clk edge after reg_rst_n falls until the domain is
  // out of reset, for edge 4 after reg_rst_n rises. A request raised during the reset or
  // in the first cycle after it is served then, with reg_ack high no later than the
  // fourth edge after that one (edge rise + 8).
  task automatic register_reset();
    int           fall;
    int           rise;
    logic [127:0] orphan_data;
    bit           orphan_taken;

    wait_last_loaded();
    wait_until(cycle + random_range(0, 64));

    // Mid-traffic: an EPS2 write of the value it holds is in flight when reg_rst_n falls,
    // 1 to 4 edges after the first edge that samples reg_req. The reset ends the access,
    // and the master drops reg_req. EPS2 takes its reset value whether the write took
    // effect or not.
    @(reg_tick);
    reg_phase = 1;
    reg_we = 1'b1;
    reg_addr = ADDR_EPS2 | 12'(random_word() % 4);
    reg_wdata = {16'(random_word()), eps2_value};
    reg_req = 1'b1;
    repeat (random_range(1, 4)) @(reg_tick);
    fall = reg_cycle;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_phase = 2;
    reg_quiet_from = fall + 3;
    reg_quiet_to = 1 << 30;

    // The register reset alone does not lower west_ready: a list entry sent now, with
    // no group open, is taken (and dropped as an orphan) before reg_rst_n rises.
    orphan_data = random_wide();
    orphan_taken = 0;
    fork
      begin
        send_west(1'b1, 1'b0, orphan_data, 4'd1);
        orphan_taken = 1;
      end
    join_none

    // a read raised during the reset and held, as the protocol asks, until reg_ack
    while (reg_cycle < fall + 4) @(reg_tick);
    reg_phase = 1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID | 12'(random_word() % 4);
    reg_req = 1'b1;
    repeat (random_range(3, 5)) @(reg_tick);
    if (!orphan_taken) error("west_ready low during the register reset: a list entry sent at its start was not taken");
    rise = reg_cycle;
    reg_rst_n = 1'b1;
    reg_quiet_to = rise + 3;
    $display("top bench: cycle %0d: register reset from reg_clk cycle %0d to %0d, ID read raised in cycle %0d", cycle,
             fall, rise, fall + 4);
    finish_held_read(rise + 8, ID_VALUE, "ID read raised during the register reset");

    // A short second reset, and a read of EPS2 raised in the first reg_clk cycle after
    // reg_rst_n rises (the cycle that ends with edge rise + 1)
    @(reg_tick);
    fall = reg_cycle;
    reg_rst_n = 1'b0;
    reg_quiet_from = fall + 3;
    reg_quiet_to = 1 << 30;
    repeat (random_range(2, 4)) @(reg_tick);
    rise = reg_cycle;
    reg_rst_n = 1'b1;
    reg_quiet_to = rise + 3;
    reg_phase = 1;
    reg_we = 1'b0;
    reg_addr = ADDR_EPS2 | 12'(random_word() % 4);
    reg_req = 1'b1;
    $display("top bench: cycle %0d: register reset from reg_clk cycle %0d to %0d, EPS2 read raised in cycle %0d", cycle,
             fall, rise, rise);
    finish_held_read(rise + 8, {16'h0, EPS2_RESET}, "EPS2 read raised in the first cycle after the register reset");

    reg_expect(ADDR_EPS2, {16'h0, EPS2_RESET}, "EPS2 after register reset");
    eps2_value = EPS2_RESET;
    config_wait = 1;
    forget_sticky();
  endtask

  // REVISION reads 1.3 and ignores writes
  task automatic revision_check();
    reg_expect(ADDR_REVISION, REVISION_VALUE, "REVISION");
    reg_write(ADDR_REVISION, ~REVISION_VALUE);
    reg_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after writing its complement");
    reg_write(ADDR_REVISION, random_word());
    reg_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after a random write");
    reg_expect(ADDR_EPS2, {16'h0, eps2_value}, "EPS2 after REVISION writes");
    reg_expect(12'h018, 32'h0, "unmapped 018");
    $display("top bench: cycle %0d: REVISION %h checked", cycle, REVISION_VALUE);
  endtask

  // Status check of the case, timed from the accepting edge of the record before it,
  // or from its own start when another operation precedes it.
  // payload[31:0] holds the model's sticky bits and payload[63:32] the value written
  // to STATUS afterwards. With payload[64] the check first waits for the results of
  // every closed group and compares NONFINITE too; with payload[65] it runs beside
  // the walker, which goes on sending.
  task automatic status_check(logic [127:0] payload, bit after_record);
    int taken;
    taken = after_record ? last_accept_cycle : cycle;
    if (payload[65]) begin
      background_checks++;
      fork
        begin
          automatic logic [127:0] held = payload;
          automatic int held_taken = taken;
          status_check_body(held, held_taken);
          background_checks--;
        end
      join_none
    end else begin
      status_check_body(payload, taken);
    end
  endtask

  task automatic status_check_body(logic [127:0] payload, int taken);
    logic [31:0] predicted;
    logic [31:0] checked;
    logic [31:0] status;
    int          from_edge;
    int          from_cycle;
    string       what;

    // mark the accepting edge, or the last result with payload[64]
    predicted = payload[31:0];
    checked = LINK_EVENTS;
    @(posedge clk);
    from_edge = reg_cycle;
    from_cycle = taken + 1;
    if (payload[64]) begin
      wait_groups(closed_groups);
      from_edge = reg_cycle;
      from_cycle = cycle;
      checked[NONFINITE] = 1'b1;
    end

    // check the cycle of a record after a register reset
    if (record_cycle > 0) begin
      if (from_edge - record_rise + 1 != record_cycle)
        error($sformatf("record taken in reg_clk cycle %0d after reg_rst_n rose, expected cycle %0d",
                        from_edge - record_rise + 1, record_cycle));
      else if (record_cycle < 4)
        $display("top bench: cycle %0d: record taken in reg_clk cycle %0d after reg_rst_n rose, in the register reset",
                 cycle, record_cycle);
      else
        $display("top bench: cycle %0d: record taken in reg_clk cycle 4 after reg_rst_n rose, the first after the register reset",
                 cycle);

      // An event taken while the register domain resets may be cleared with the copies
      // it reaches. ORPHAN and NONFINITE_MASS are not judged then, and the other bits are.
      if (record_cycle < 4) begin
        sticky_known[ORPHAN] = 1'b0;
        sticky_known[NONFINITE_MASS] = 1'b0;
      end
      record_cycle = 0;
    end

    checked = checked & sticky_known;
    if (((predicted ^ sticky_expected) & checked) !== 32'h0)
      error($sformatf("model predicts sticky bits %h, the bench %h (compared %h)", predicted, sticky_expected,
                      checked));

    // read with reg_req first sampled STATUS_LAG edges after the event
    while (reg_cycle < from_edge + STATUS_LAG - 2) @(reg_tick);
    reg_read(ADDR_STATUS, status);
    what = $sformatf("STATUS read at reg_clk edge %0d after cycle %0d", request_edge - from_edge, from_cycle);
    if (request_edge - from_edge > STATUS_LAG && !payload[64]) error($sformatf("%s: read too late", what));
    if (((status ^ sticky_expected) & checked) !== 32'h0 || status[31:7] !== 25'h0)
      error($sformatf("%s: %h, expected sticky bits %h (compared %h)", what, status, sticky_expected, checked));
    else
      $display("top bench: cycle %0d: %s: %h", cycle, what, status);

    // A flagged record taken while both banks are full waits behind them in the skid buffer.
    if (payload[65]) begin
      if (ready_low_from < 0 || ready_low_from > taken + 8)
        error($sformatf("record of cycle %0d not held behind full banks: west_ready low since cycle %0d", taken + 1,
                        ready_low_from));
      else
        $display("top bench: cycle %0d: west_ready low since cycle %0d, the record of cycle %0d still waits", cycle,
                 ready_low_from, taken + 1);
    end

    // write and read again
    clear_sticky(payload[63:32]);
    reg_read(ADDR_STATUS, status);
    if (((status ^ sticky_expected) & checked) !== 32'h0 || status[31:7] !== 25'h0)
      error($sformatf("STATUS after writing %h: %h, expected sticky bits %h (compared %h)", payload[63:32], status,
                      sticky_expected, checked));
  endtask

  // Register reset alone on an idle link, for the given number of reg_clk cycles. Afterwards
  // a sticky bit reads 0 when its last event crossed before the fall, and is not judged
  // otherwise. A record that follows is taken in the given cycle after reg_rst_n rises.
  task automatic status_register_reset(int length, int taken_in);
    int fall;
    int rise;

    // start anywhere in the status loop
    wait_groups(closed_groups);
    repeat (random_range(1, 8)) @(reg_tick);
    fall = reg_cycle;
    reg_rst_n = 1'b0;
    reg_quiet_from = fall + 3;
    reg_quiet_to = 1 << 30;
    repeat (length) @(reg_tick);
    rise = reg_cycle;
    reg_rst_n = 1'b1;
    reg_quiet_to = rise + 3;
    $display("top bench: cycle %0d: register reset from reg_clk cycle %0d to %0d", cycle, fall, rise);

    for (int b = ORPHAN; b <= NONFINITE_MASS; b++) begin
      sticky_known[b] = event_edge[b] + STATUS_LAG < fall;
      if (sticky_known[b]) sticky_expected[b] = 1'b0;
    end
    eps2_value = EPS2_RESET;
    config_wait = 1;

    // Wait for the cycle of the record. reg_rst_n changes a fifth of a period after an
    // edge, so the count of the Resets section is exact: the register domain is out of
    // reset for edge 4 after the rise, and cycle 4 is the first cycle after its reset.
    if (taken_in > 0) begin
      repeat (taken_in - 1) @(reg_tick);
      record_rise = rise;
      record_cycle = taken_in;
    end
  endtask

  // register map checks on an idle block
  task automatic register_sweep();
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_EPS2, {16'h0, EPS2_RESET}, "EPS2 reset value");
    reg_write(ADDR_ID, random_word());
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    revision_check();
    reg_expect(12'h404, 32'h0, "unmapped 404");
    reg_expect(12'h808, 32'h0, "unmapped 808");
    reg_expect(12'hFFC, 32'h0, "unmapped FFC");
    reg_write(12'h404, random_word());
    reg_write(12'h80C, random_word());
    reg_write(12'hFF0, random_word());
    reg_expect(ADDR_EPS2, {16'h0, EPS2_RESET}, "EPS2 after unmapped writes");
    reg_expect(12'h404, 32'h0, "unmapped 404 after a write");
    reg_write(ADDR_GROUPS, random_word());
    reg_write(ADDR_INTERACTIONS, random_word());
    wait_status(32'h3, 32'h0, "the startup configuration crossed");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS when idle");
    reg_expect(ADDR_GROUPS, 32'h0, "GROUPS after a write");
    reg_expect(ADDR_INTERACTIONS, 32'h0, "INTERACTIONS after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after clearing");
    $display("top bench: cycle %0d: register map checked", cycle);
  endtask

  // sticky bits against the events since the last clear
  task automatic check_sticky(string when);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[1:0] !== 2'b00) error($sformatf("%s: STATUS %h, bits 1:0 not clear", when, status));
    if (((status ^ sticky_expected) & sticky_known) !== 32'h0 || (status & ~STICKY_MASK & ~32'h3) !== 32'h0)
      error($sformatf("%s: STATUS %h, expected sticky bits %h (checked %h)", when, status,
                      sticky_expected, sticky_known));
  endtask

  task automatic clear_sticky(logic [31:0] mask);
    reg_write(ADDR_STATUS, mask);
    sticky_expected = sticky_expected & ~mask;
    sticky_known = sticky_known | (mask & STICKY_MASK);
  endtask

  // write-1-to-clear, one bit and then the rest
  task automatic check_clearing();
    check_sticky("before clearing");
    reg_write(ADDR_STATUS, 32'h0);
    check_sticky("after writing zero");
    clear_sticky(32'h1 << ORPHAN);
    check_sticky("after clearing ORPHAN");
    clear_sticky(STICKY_MASK);
    check_sticky("after clearing all");
    repeat (30) @(reg_tick);
    check_sticky("after clearing all, 30 reg_clk cycles later");
  endtask

  // The window runs from the 16th record of segment a to the 16th record of segment a + 2,
  // past any skid buffer, so both ends sit at the same point of a bank fill. Segments a - 1
  // and a stream inside it, one list entry every T cycles when the design keeps its rate.
  task automatic measure_throughput();
    int   window_start;
    int   window_end;
    int   records;
    real  figure;
    int   found;
    found = -1;
    for (int a = 2; a + 2 < segment_count && found < 0; a++) begin
      if (segment_group[a - 2] == segment_group[a] && segment_group[a - 1] == segment_group[a] &&
          segment_records[a - 1] == BANK_RECORDS && segment_targets[a - 1] == 0 &&
          segment_targets[a] == 0 && segment_records[a + 1] == BANK_RECORDS &&
          segment_start[a] >= 0 && segment_start[a + 2] >= 0)
        found = a;
    end
    if (found < 0) fail_now("workload has no window of two bank streams inside one group");
    window_start = segment_start[found];
    window_end = segment_start[found + 2];
    records = 0;
    foreach (accept_cycles[i])
      if (accept_cycles[i] >= window_start && accept_cycles[i] < window_end) records++;
    figure = 12.0 * T * records / (window_end - window_start);
    $display("top bench: segments %0d and %0d of group %0d streamed, %0d records accepted in cycles %0d to %0d",
             found - 1, found, segment_group[found], records, window_start, window_end);
    $display("FIGURE interactions_per_cycle %.4f", figure);
    if (figure < 12.0) error($sformatf("interactions per cycle %.4f below 12", figure));
  endtask

  // end of run: results, credits, counters and status
  task automatic final_checks();
    int entries;
    int groups;
    wait (background_checks == 0);
    wait_groups(group_count);
    repeat (40) @(check_tick);
    if (next_line != expected_count) error($sformatf("%0d of %0d results compared", next_line, expected_count));
    if (granted != received) error($sformatf("%0d credits granted, %0d used", granted, received));
    repeat (30) @(reg_tick);
    entries = 0;
    groups = 0;
    for (int g = epoch_first_group[epoch]; g < group_count; g++) begin
      entries += group_entries[g];
      groups++;
    end
    reg_expect(ADDR_GROUPS, 32'(groups), "GROUPS");
    reg_expect(ADDR_INTERACTIONS, 32'(12 * T * entries), "INTERACTIONS");
    reg_expect(ADDR_EPS2, {16'h0, eps2_value}, "EPS2 at the end");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    if (test_name == "malformed") check_clearing();
    else check_sticky("at the end");
    $display("top bench: %0d results compared, %0d groups, %0d records accepted, %0d credits used, %0d targets inserted",
             results_total, groups_finished, accepted_total, received, inserted_targets);
    if (decoy_percent > 0) $display("top bench: %0d flagged records offered and withdrawn", decoys);
  endtask

  // watchdog share of the directed sequences
  function automatic int directed_cycles();
    case (test_name)
      "config": return 40 * 3000;
      "compute_reset", "mass_flag_compute": return 300 * 800;
      "reg_reset": return 200 * 600 + 5000;
      default: return 0;
    endcase
  endfunction

  // Pull rst_n low at a drive tick, with the quiet window and spurious credits of the
  // compute_reset task. The rise restarts credits and the epoch of the directed tests.
  task automatic start_compute_reset(output int fall);
    @(drive_tick);
    fall = cycle;
    rst_n = 1'b0;
    credit_enabled = 0;
    quiet_from = fall + 3;
    quiet_to = 1 << 30;
    spurious_from = fall + 3;
    spurious_to = 1 << 30;
  endtask

  task automatic end_compute_reset(output int rise);
    rise = cycle;
    rst_n = 1'b1;
    quiet_to = rise + 3;
    spurious_to = rise + 2;
    granted = 0;
    received = 0;
    credit_start = rise + 7;
    credit_enabled = 1;
    tail_epoch++;
  endtask

  // offer a west record from the next drive tick and hold it until it is transferred
  task automatic offer_west(logic kind, logic last, logic [127:0] data);
    @(drive_tick);
    west_valid = 1'b1;
    west_kind = kind;
    west_last = last;
    west_data = data;
    do @(check_tick); while (west_ready !== 1'b1);
    west_clear = 1;
  endtask

  // A target at the position of its only list entry, of mass 1.0, has a zero force and
  // a potential of -1/eps. For EPS2 = 2^(2k) with a zero mantissa that is exactly -2^-k.
  function automatic logic [127:0] center_result(logic [15:0] eps2);
    int k;
    k = (int'(eps2[14:7]) - 127) / 2;
    return {1'b1, 8'(127 - k), 23'h0, 96'h0};
  endfunction

  bit tail_writes_done = 0;

  // EPS2 written one to three times while rst_n is low for 30 reg_clk cycles, the first
  // write raised `offset` reg_clk cycles after the fall. 0x4480 is held before the reset.
  // The first group after the reset must use the last value written.
  task automatic config_during_reset(int offset, int writes, output bit wrong);
    logic [15:0] values [3];
    int          fall;
    int          fall_edge;
    int          rise;
    int          length;
    int          waited;
    logic [127:0] wanted;

    values = '{16'h4380, 16'h4680, 16'h4580};
    length = int'($ceil(30 * REG_PERIOD_NS / period_ns));

    // hold 0x4480 on the compute side
    reg_write(ADDR_EPS2, {16'(random_word()), 16'h4480});
    wait_status(32'h3, 32'h0, "EPS2 4480 crossed");

    // reset with the writes inside it
    start_compute_reset(fall);
    fall_edge = reg_cycle;
    tail_writes_done = 0;
    fork
      begin
        automatic int first_edge = fall_edge + offset;
        automatic int count = writes;
        while (reg_cycle < first_edge) @(reg_tick);
        for (int w = 3 - count; w < 3; w++) reg_write(ADDR_EPS2, {16'(random_word()), values[w]});
        tail_writes_done = 1;
      end
    join_none
    wait_until(fall + length);
    while (!tail_writes_done) @(drive_tick);
    end_compute_reset(rise);
    eps2_value = values[2];

    // one target and one list entry at its position, sent as soon as west_ready rises
    collected.delete();
    needed = 1;
    offer_west(1'b0, 1'b0, {random_word(), 32'd30, 32'd20, 32'd10});
    offer_west(1'b1, 1'b1, {32'h3F80_0000, 32'd30, 32'd20, 32'd10});
    waited = 0;
    while (collected.size() == 0) begin
      @(check_tick);
      waited++;
      if (waited > 4000) fail_now("no result for the group after a compute reset");
    end
    repeat (20) @(check_tick);
    wanted = center_result(values[2]);
    wrong = collected.size() != 1 || collected[0] !== {1'b1, wanted};
    $display("top bench: cycle %0d: rst_n low %0d cycles, %0d EPS2 writes from reg_clk cycle %0d after the fall, last %h, result %h, expected %h",
             cycle, rise - fall, writes, offset + 1, values[2], collected[0][127:0], wanted);
    if (collected.size() != 1) error($sformatf("%0d results for a group of one target", collected.size()));
    reg_expect(ADDR_EPS2, {16'h0, values[2]}, "EPS2 after the reset");
  endtask

  // sweep the first write over the reset, with one, two and three writes
  task automatic config_sweep();
    int runs;
    int wrong_runs;
    bit wrong;

    runs = 0;
    wrong_runs = 0;
    collect_results = 1;
    for (int offset = 0; offset <= 26; offset++) begin
      config_during_reset(offset, 1, wrong);
      runs++;
      wrong_runs += wrong;
    end
    for (int offset = 0; offset <= 15; offset += 5) begin
      config_during_reset(offset, 2, wrong);
      runs++;
      wrong_runs += wrong;
    end
    for (int offset = 0; offset <= 8; offset += 4) begin
      config_during_reset(offset, 3, wrong);
      runs++;
      wrong_runs += wrong;
    end
    collect_results = 0;
    $display("top bench: cycle %0d: EPS2 written during a compute reset, %0d of %0d first groups with the wrong softening",
             cycle, wrong_runs, runs);
    if (wrong_runs > 0)
      error($sformatf("%0d of %0d first groups after a compute reset did not use the last EPS2 written during it",
                      wrong_runs, runs));
  endtask

  // Clear STATUS, reset the compute domain for `length` clk cycles and offer one flagged
  // record from the rise. With no group open it is the first record after the reset.
  // STATUS is read 20 reg_clk cycles after its transfer.
  task automatic status_after_reset(int length, bit last_on_target, output bit lost, output int latency);
    int          fall;
    int          rise;
    int          taken_edge;
    logic [31:0] status;
    logic [31:0] wanted;

    reg_write(ADDR_STATUS, STICKY_MASK);
    repeat (random_range(0, 7)) @(drive_tick);
    start_compute_reset(fall);
    repeat (length) @(drive_tick);
    end_compute_reset(rise);
    if (last_on_target) begin
      wanted = 32'h1 << LAST_ON_TARGET;
      offer_west(1'b0, 1'b1, {random_word(), 32'd3, 32'd2, 32'd1});
    end else begin
      wanted = (32'h1 << ORPHAN) | (32'h1 << NONFINITE_MASS);
      offer_west(1'b1, 1'b0, {FP32_NAN, 32'd3, 32'd2, 32'd1});
    end
    latency = cycle - rise + 1;
    taken_edge = reg_cycle;
    while (reg_cycle < taken_edge + 20) @(reg_tick);
    reg_read(ADDR_STATUS, status);
    lost = status !== wanted;
    if (lost)
      $display("top bench: cycle %0d: rst_n low %0d cycles, record taken in cycle %0d after the rise, STATUS %h, expected %h",
               cycle, length, latency, status, wanted);
  endtask

  // many compute resets of varied length, each followed by a flagged first record
  task automatic status_sweep(int resets, bit with_targets);
    int lost_count;
    int latency;
    int fastest;
    int slowest;
    bit lost;
    bit target_first;

    lost_count = 0;
    fastest = 1 << 30;
    slowest = 0;
    for (int n = 0; n < resets; n++) begin
      target_first = with_targets && n % 2 == 1;
      status_after_reset(random_range(2, 40), target_first, lost, latency);
      lost_count += lost;
      if (latency < fastest) fastest = latency;
      if (latency > slowest) slowest = latency;
      if (n % 8 == 7) begin
        reg_expect(ADDR_GROUPS, 32'h0, "GROUPS after an orphan or a target");
        reg_expect(ADDR_INTERACTIONS, 32'h0, "INTERACTIONS after an orphan or a target");
      end
      if (n % 100 == 99) $display("top bench: cycle %0d: %0d compute resets with a flagged first record", cycle, n + 1);
    end
    $display("top bench: cycle %0d: %0d compute resets, first record taken in cycles %0d to %0d after the rise, %0d events lost",
             cycle, resets, fastest, slowest, lost_count);
    if (lost_count > 0)
      error($sformatf("%0d of %0d compute resets lost the STATUS event of the first record", lost_count, resets));
  endtask

  // Groups whose results are all zero: targets anywhere and list entries m, m', -m, -m'
  // at one position, so each four cancel exactly. A compute reset drops the open group.
  // The sender then starts a new one, and a list entry that waited through the reset
  // is dropped as an orphan and not counted.
  task automatic send_cancelling_groups();
    logic [95:0] center;
    logic [31:0] mass;
    logic [31:0] smaller;
    logic [31:0] masses [4];
    int          targets;
    int          quads;
    int          group_epoch;
    bit          aborted;

    tail_sending = 1;
    while (!tail_stop) begin
      group_epoch = tail_epoch;
      center = random_wide();
      targets = random_range(1, 12);
      quads = random_range(1, 3);
      aborted = 0;
      for (int t = 0; t < targets && !aborted; t++) begin
        offer_west(1'b0, 1'b0, random_wide());
        aborted = tail_epoch != group_epoch;
      end
      for (int k = 1; k <= quads && !aborted; k++) begin
        mass = {1'b0, 8'(random_range(119, 135)), 7'(random_word()), 16'h0};
        smaller = mass - {1'b0, 8'(k), 23'h0};
        masses = '{mass, smaller, mass | 32'h8000_0000, smaller | 32'h8000_0000};
        for (int j = 0; j < 4 && !aborted; j++) begin
          offer_west(1'b1, k == quads && j == 3, {masses[j], center});
          if (tail_epoch != group_epoch) aborted = 1;
          else tail_entries++;
        end
      end
      if (!aborted) tail_groups++;
      repeat (random_range(0, 20)) @(drive_tick);
    end
    tail_sending = 0;
  endtask

  // Read GROUPS, INTERACTIONS and STATUS and judge them against the bench's counts of the
  // epoch. A register reset may clear the copies to 0 until the next snapshot.
  int  last_groups = 0;
  int  last_interactions = 0;
  bit  copies_cleared = 0;
  int  counter_reads = 0;

  task automatic check_counters(string when);
    logic [31:0] groups_value;
    logic [31:0] interactions_value;
    logic [31:0] status;
    int          groups_bound;
    int          entries_bound;
    bit          cleared;

    cleared = copies_cleared;
    reg_read(ADDR_GROUPS, groups_value);
    groups_bound = tail_groups;
    reg_read(ADDR_INTERACTIONS, interactions_value);
    entries_bound = tail_entries;
    reg_read(ADDR_STATUS, status);
    counter_reads++;

    if (interactions_value % (12 * T) != 0)
      error($sformatf("%s: INTERACTIONS %0d is not a multiple of %0d", when, interactions_value, 12 * T));
    if (groups_value > groups_bound)
      error($sformatf("%s: GROUPS %0d above the %0d groups sent in this epoch", when, groups_value, groups_bound));
    if (interactions_value > 12 * T * entries_bound)
      error($sformatf("%s: INTERACTIONS %0d above %0d for the %0d list entries sent in this epoch", when,
                      interactions_value, 12 * T * entries_bound, entries_bound));
    if (!(cleared && groups_value == 0) && groups_value < last_groups)
      error($sformatf("%s: GROUPS %0d fell from %0d", when, groups_value, last_groups));
    if (!(cleared && interactions_value == 0) && interactions_value < last_interactions)
      error($sformatf("%s: INTERACTIONS %0d fell from %0d", when, interactions_value, last_interactions));

    // every finished group issued at least four list entries, and INTERACTIONS is read later
    if (!copies_cleared && interactions_value < 4 * 12 * T * groups_value)
      error($sformatf("%s: INTERACTIONS %0d below four entries for each of GROUPS %0d", when, interactions_value,
                      groups_value));
    if ((status & 32'hFFFF_FF80) !== 32'h0 || (status & 32'h78) !== 32'h0)
      error($sformatf("%s: STATUS %h, only ORPHAN may be set among the sticky bits", when, status));

    if (groups_value > last_groups) last_groups = groups_value;
    if (interactions_value > last_interactions) last_interactions = interactions_value;
    if (groups_value != 0 && interactions_value != 0) copies_cleared = 0;
  endtask

  // register reset pulse shorter than two reg_clk periods, at a random phase
  task automatic short_register_reset(real width_ns);
    @(reg_tick);
    #(random_range(0, 4999) / 1000.0);
    reg_rst_n = 1'b0;
    #(width_ns);
    reg_rst_n = 1'b1;
    copies_cleared = 1;
    eps2_value = EPS2_RESET;
    repeat (2) @(reg_tick);
  endtask

  // Traffic of cancelling groups under short register resets and compute resets, with
  // the counters read in between
  task automatic counters_under_resets(int rounds);
    int fall;
    int rise;
    int action;
    int compute_resets;
    int register_resets;

    zero_results = 1;
    tail_stop = 0;
    compute_resets = 0;
    register_resets = 0;
    start_compute_reset(fall);
    repeat (7) @(drive_tick);
    end_compute_reset(rise);
    needed = 1 << 30;
    tail_entries = 0;
    tail_groups = 0;
    fork
      send_cancelling_groups();
    join_none

    for (int n = 0; n < rounds; n++) begin
      action = random_range(0, 9);
      if (action < 2) begin
        start_compute_reset(fall);
        repeat (random_range(2, 40)) @(drive_tick);
        end_compute_reset(rise);
        tail_entries = 0;
        tail_groups = 0;
        last_groups = 0;
        last_interactions = 0;
        compute_resets++;

        // the register side sees the reset within a few reg_clk cycles of the fall
        repeat (8) @(reg_tick);
      end else if (action < 4) begin
        short_register_reset(chance(50) ? 4.0 : 7.0);
        register_resets++;
      end else begin
        check_counters($sformatf("round %0d", n));
      end
      if (n % 50 == 49)
        $display("top bench: cycle %0d: %0d rounds, %0d compute resets, %0d register pulses, GROUPS %0d, INTERACTIONS %0d",
                 cycle, n + 1, compute_resets, register_resets, last_groups, last_interactions);
    end

    // drain and compare exactly
    tail_stop = 1;
    wait (tail_sending == 0);
    wait_until(cycle + 1500);
    repeat (30) @(reg_tick);
    reg_expect(ADDR_GROUPS, 32'(tail_groups), "GROUPS after the traffic under resets");
    reg_expect(ADDR_INTERACTIONS, 32'(12 * T * tail_entries), "INTERACTIONS after the traffic under resets");
    check_counters("after the traffic");
    $display("top bench: cycle %0d: %0d counter reads under %0d compute resets and %0d register pulses, %0d groups and %0d list entries in the last epoch",
             cycle, counter_reads, compute_resets, register_resets, tail_groups, tail_entries);
    zero_results = 0;
  endtask

  initial begin
    logic [3:0]   op;
    logic [127:0] payload;
    int           compute_resets;
    int           total_entries;
    int           rise;
    bit           eps2_written;
    bit           insert_last;
    int           waits;
    int           checks;

    // read options
    read_options();

    // link behaviour of each run
    gap_percent = 40;
    gap_max = 1 + seed % 12;
    credit_percent = 50;
    credit_limit = 255;
    spurious_credits = 0;
    first_credit_forced = 0;
    insert_percent = 0;
    case (test_name)
      "basic": begin
        credit_percent = 25;
        credit_limit = 8;
      end
      "full_group", "bank_boundary", "config", "reg_reset": ;
      "malformed": begin
        gap_percent = 70;
        insert_percent = 15;
      end
      "credits": begin
        credit_percent = 3;
        credit_limit = 1;
        spurious_credits = 1;
        first_credit_forced = 1;
      end
      "compute_reset": begin
        spurious_credits = 1;
        first_credit_forced = 1;
      end
      "workload": begin
        gap_percent = 0;
        credit_percent = 100;
      end
      "mass_flag_compute": begin
        gap_percent = 0;
        credit_percent = 100;
        decoy_percent = 50;
      end
      "mass_flag": ;
      "mass_flag_register": begin
        gap_percent = 0;
        decoy_percent = 50;
      end
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
    name_of_case = test_name;
    load_case("top", test_name);
    if (test_name == "full_group") append_directed();
    parse_case();
    total_entries = 0;
    for (int g = 0; g < group_count; g++) total_entries += group_entries[g];
    waits = 0;
    checks = 0;
    for (int i = 0; i < stimulus_count; i++) begin
      if (stimulus[i][135:132] inside {4'd5, 4'd6, 4'd9}) waits++;
      if (stimulus[i][135:132] == 4'd7) checks++;
    end
    $display("top bench: T %0d, clock %.3f ns, seed %0d, credits %0d%% up to %0d outstanding",
             T, period_ns, seed, credit_percent, credit_limit);

    // leave room for the crossing after SETTLE
    if (LOADED_WAIT < SETTLE + 100) fail_now($sformatf("wait of %0d cycles too short for SETTLE %0d", LOADED_WAIT, SETTLE));

    fork
      run_clock();
      run_reg_clock(1.3 + 0.37 * (seed % 9));
      run_phases();
      run_reg_phases();
      run_watchdog(3 * T * total_entries + 2000 * group_count + (credit_limit == 1 ? 150 : 10) * expected_count +
                   (LOADED_WAIT + 100) * waits + 600 * checks + 20000 + directed_cycles());
    join_none

    // release both resets, the compute one first in odd seeds
    epoch = 0;
    if (seed % 2 == 0) begin
      repeat (random_range(3, 6)) @(reg_tick);
      reg_rst_n = 1'b1;
      reg_quiet_to = reg_cycle + 3;
      reg_released = 1;
      wait_until(30 + random_range(0, 20));
      @(drive_tick);
    end else begin
      fork
        begin
          repeat (random_range(4, 10)) @(reg_tick);
          reg_rst_n = 1'b1;
          reg_quiet_to = reg_cycle + 3;
          reg_released = 1;
        end
      join_none
      wait_until(10 + random_range(0, 10));
    end
    rise = cycle;
    rst_n = 1'b1;
    quiet_to = rise + 3;
    spurious_to = rise + 2;
    $display("top bench: rst_n released in cycle %0d", rise);
    start_epoch(rise);
    fast_group = 1;
    repeat (2) @(drive_tick);

    if (test_name == "basic") begin
      fast_group = 0;
      register_sweep();
    end
    if (test_name == "mass_flag") begin
      fast_group = 0;
      revision_check();
    end

    // walk the case
    compute_resets = 0;
    for (int index = 0; index < stimulus_count; index++) begin
      op = stimulus[index][135:132];
      payload = stimulus[index][127:0];
      eps2_written = index > 0 && stimulus[index - 1][135:132] inside {4'd4, 4'd5, 4'd6};
      if (op > 4'd3) wait (background_checks == 0);
      case (op)
        4'd0, 4'd1, 4'd2, 4'd3: begin
          // an orphan needs no configuration
          if (config_wait && (group_open || op == 4'd0 || op == 4'd3)) settle_config();
          send_west(op == 4'd1 || op == 4'd2, op == 4'd2 || op == 4'd3, payload, op);

          // Insert a target into the list of an open group. It must be dropped.
          if (insert_percent > 0 && op == 4'd1 && group_open && chance(insert_percent)) begin
            insert_last = chance(30);
            send_west(1'b0, insert_last, random_wide(), insert_last ? 4'd3 : 4'd0);
            inserted_targets++;
          end
        end
        4'd4: begin
          wait_groups(closed_groups);
          write_eps2(payload[15:0]);
        end
        // Back-to-back writes wait only before the first one.
        4'd5: begin
          if (!eps2_written) wait_last_loaded();
          write_eps2(payload[15:0]);
        end

        // write while the last group streams, and send the next group at once
        4'd6: begin
          wait_last_loaded();
          write_eps2(payload[15:0]);
          config_wait = 0;
          if (line_group[next_line] >= closed_groups) fail_now("EPS2 written after the last group had finished");
        end
        4'd7: status_check(payload, index > 0 && stimulus[index - 1][135:132] <= 4'd3);
        4'd8: begin
          compute_reset(compute_resets == 0 || test_name == "mass_flag_compute", index + 1);
          compute_resets++;
        end
        4'd9: begin
          if (test_name inside {"mass_flag", "mass_flag_register"})
            status_register_reset(payload[3:0],
                                  index + 1 < stimulus_count && stimulus[index + 1][135:132] <= 4'd3 ? payload[7:4] : 0);
          else
            register_reset();
        end
        default: ;
      endcase
    end

    final_checks();
    case (test_name)
      "config": config_sweep();
      "compute_reset": status_sweep(300, 0);
      "mass_flag_compute": status_sweep(300, 1);
      "reg_reset": counters_under_resets(200);
      default: ;
    endcase
    if (test_name == "workload") measure_throughput();
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) $display("BENCH FAIL (%s, seed %0d): %0d errors", test_name, seed, errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
