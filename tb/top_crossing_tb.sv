// Crossing unit testbench
`timescale 1ns/1ps

// Wrappers connect by name, so a port that one release of a block lacks stays open.
module crossing_status_side
  import fpa_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        orphan_event,
  input  logic        overflow_event,
  input  logic        last_on_target_event,
  input  logic        nonfinite_event,
  input  logic        nonfinite_mass_event,
  input  logic        group_done,
  input  logic        entry_issued,
  input  logic        status_request,
  output logic        status_acknowledge,
  output logic [31:0] snapshot_groups,
  output logic [31:0] snapshot_interactions,
  output logic [4:0]  snapshot_events
);
  top_status u_status (.*);
endmodule

module crossing_config_side (
  input  logic        clk,
  input  logic        reset,
  input  logic        config_request,
  input  logic [15:0] transfer_eps2,
  input  logic        transfer_needed,
  output logic        config_acknowledge,
  output logic        config_needed,
  input  logic        load_start,
  output logic [15:0] active_eps2
);
  top_config u_config (.*);
endmodule

module crossing_register_side
  import fpa_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        port_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        config_request,
  output logic [15:0] transfer_eps2,
  output logic        transfer_needed,
  input  logic        config_acknowledge,
  input  logic        config_needed,
  output logic        status_request,
  input  logic        status_acknowledge,
  input  logic [31:0] snapshot_groups,
  input  logic [31:0] snapshot_interactions,
  input  logic [4:0]  snapshot_events
);
  top_registers u_registers (.*);
endmodule

module top_crossing_tb;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real PATH_BOUND_NS = 1.176;
  localparam int  PHASES = 12;
  localparam int  COMPUTE_OFFSETS = 97;
  localparam int  REGISTER_OFFSETS = 155;
  localparam real COMPUTE_PULSE_NS = 2.5;
  localparam int  MAX_REPORTS = 20;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real  clk_stretch_ns = 0.0;

  logic compute_reset;
  logic compute_port_reset;
  logic register_reset;
  logic register_port_reset;

  // compute side inputs
  logic [4:0] event_inputs = 5'd0;
  logic       load_start = 1'b0;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // crossing wires, near and far ends
  logic        status_request;
  logic        status_request_far;
  logic        status_acknowledge;
  logic        status_acknowledge_far;
  logic [68:0] snapshot;
  logic [68:0] snapshot_far;
  logic        config_request;
  logic        config_request_far;
  logic        config_acknowledge;
  logic        config_acknowledge_far;
  logic        config_needed;
  logic        config_needed_far;
  logic [16:0] transfer;
  logic [16:0] transfer_far;
  logic [15:0] active_eps2;

  top_reset u_compute_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset         (compute_reset),
    .port_reset    (compute_port_reset)
  );

  top_reset u_register_reset (
    .clk           (reg_clk),
    .async_reset_n (reg_rst_n),
    .reset         (register_reset),
    .port_reset    (register_port_reset)
  );

  crossing_status_side u_status_side (
    .clk                   (clk),
    .reset                 (compute_reset),
    .orphan_event          (event_inputs[0]),
    .overflow_event        (event_inputs[1]),
    .last_on_target_event  (event_inputs[2]),
    .nonfinite_event       (event_inputs[3]),
    .nonfinite_mass_event  (event_inputs[4]),
    .group_done            (1'b1),
    .entry_issued          (1'b1),
    .status_request        (status_request_far),
    .status_acknowledge    (status_acknowledge),
    .snapshot_groups       (snapshot[31:0]),
    .snapshot_interactions (snapshot[63:32]),
    .snapshot_events       (snapshot[68:64])
  );

  crossing_config_side u_config_side (
    .clk                (clk),
    .reset              (compute_reset),
    .config_request     (config_request_far),
    .transfer_eps2      (transfer_far[15:0]),
    .transfer_needed    (transfer_far[16]),
    .config_acknowledge (config_acknowledge),
    .config_needed      (config_needed),
    .load_start         (load_start),
    .active_eps2        (active_eps2)
  );

  crossing_register_side u_register_side (
    .reg_clk               (reg_clk),
    .reg_reset             (register_reset),
    .port_reset            (register_port_reset),
    .reg_req               (reg_req),
    .reg_we                (reg_we),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .config_request        (config_request),
    .transfer_eps2         (transfer[15:0]),
    .transfer_needed       (transfer[16]),
    .config_acknowledge    (config_acknowledge_far),
    .config_needed         (config_needed_far),
    .status_request        (status_request),
    .status_acknowledge    (status_acknowledge_far),
    .snapshot_groups       (snapshot_far[31:0]),
    .snapshot_interactions (snapshot_far[63:32]),
    .snapshot_events       (snapshot_far[68:64])
  );

  // Delay the crossing wires as layout would. Each data bit gets its own delay from
  // 200 to 820 ps, below the 1.176 ns bound of the path.
  assign #0.35 status_request_far = status_request;
  assign #0.42 status_acknowledge_far = status_acknowledge;
  assign #0.30 config_request_far = config_request;
  assign #0.38 config_acknowledge_far = config_acknowledge;
  assign #0.45 config_needed_far = config_needed;

  for (genvar i = 0; i < 69; i++) begin : g_snapshot_wire
    localparam real DELAY = 0.2 + 0.62 * ((i * 37) % 64) / 63.0;
    assign #(DELAY) snapshot_far[i] = snapshot[i];
  end

  for (genvar i = 0; i < 17; i++) begin : g_transfer_wire
    localparam real DELAY = 0.2 + 0.62 * ((i * 23 + 11) % 32) / 31.0;
    assign #(DELAY) transfer_far[i] = transfer[i];
  end

  // free-running clocks. A stretched low phase of clk moves its phase against reg_clk.
  initial forever begin
    #(CLK_PERIOD_NS / 2.0) clk = 1'b1;
    #(CLK_PERIOD_NS / 2.0 + clk_stretch_ns) clk = 1'b0;
    clk_stretch_ns = 0.0;
  end

  initial begin
    #1.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // random numbers
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  // drive events a third of a period after each clk edge
  always @(posedge clk) begin
    #(CLK_PERIOD_NS / 3.0);
    for (int b = 0; b < 5; b++) event_inputs[b] = random_word() % 16 == 0;
    load_start = random_word() % 8 == 0;
  end

  // violation counts
  int snapshot_moves = 0;
  int copy_unpaired = 0;
  int copy_values = 0;
  int copy_early = 0;
  int config_early = 0;
  int config_values = 0;
  int reports = 0;
  bit judging = 0;

  task automatic report(string message);
    if (reports < MAX_REPORTS) $display("top_crossing: %.3f ns: %s", $realtime, message);
    reports++;
  endtask

  // status takes
  bit          take_open = 0;
  bit          take_answering = 0;
  real         take_time = -1.0;
  real         snapshot_change = -100.0;
  logic [31:0] take_groups;
  logic [31:0] take_interactions;
  logic [4:0]  take_events;
  real         request_rise = -1.0;
  int          takes = 0;
  int          copies = 0;
  int          dropped_takes = 0;
  bit          copy_pending = 0;
  logic [31:0] copy_groups;
  logic [31:0] copy_interactions;
  logic [4:0]  copy_events;

  always @(posedge clk) begin
    if (u_status_side.u_status.take === 1'b1) begin
      if (judging && take_open && take_answering)
        begin
          snapshot_moves++;
          report($sformatf("take while the snapshot of the take at %.3f ns is not yet copied", take_time));
        end
      take_open = 1;
      take_answering = status_request === 1'b1;
      take_time = $realtime;
      take_groups = u_status_side.u_status.groups;
      take_interactions = u_status_side.u_status.interactions;
      take_events = u_status_side.u_status.events | u_status_side.u_status.new_events;
      takes++;
    end
  end

  // the snapshot changes only at a take edge
  always @(snapshot) begin
    if (judging && $realtime != take_time) begin
      snapshot_moves++;
      report("snapshot changed without a take");
    end
    snapshot_change = $realtime;
  end

  // Register side copies. A copy happens on the acknowledge of a request while the
  // register domain and the compute reset it sees are both low.
  always @(posedge reg_clk) begin
    bit copy;
    copy = u_register_side.u_registers.status_request === 1'b1 &&
           u_register_side.u_registers.status_acknowledge_seen === 1'b1 &&
           u_register_side.u_registers.compute_reset_seen === 1'b0 && register_reset === 1'b0;
    if (copy && judging) begin
      copies++;
      if (!take_open || !take_answering || take_time < request_rise) begin
        copy_unpaired++;
        report($sformatf("copy without a take of its own request (last take %.3f ns, request rose %.3f ns)",
                         take_time, request_rise));
      end
      if ($realtime - snapshot_change < PATH_BOUND_NS) begin
        copy_early++;
        report($sformatf("copy %.3f ns after the snapshot changed", $realtime - snapshot_change));
      end
      take_open = 0;
      copy_pending = 1;
      copy_groups = take_groups;
      copy_interactions = take_interactions;
      copy_events = take_events;
    end
  end

  // compare the copies half a reg_clk period after their edge
  always @(negedge reg_clk) begin
    if (copy_pending) begin
      if (u_register_side.u_registers.groups !== copy_groups ||
          u_register_side.u_registers.interactions !== copy_interactions ||
          (u_register_side.u_registers.sticky & copy_events) !== copy_events) begin
        copy_values++;
        report($sformatf("copy %0d %0d %b, take %0d %0d %b", u_register_side.u_registers.groups,
                         u_register_side.u_registers.interactions, u_register_side.u_registers.sticky,
                         copy_groups, copy_interactions, copy_events));
      end
      copy_pending = 0;
    end
  end

  // A falling request ends the take it asked for, copied or not. A take made while the
  // request was low answered one already withdrawn and ends when the next one rises.
  always @(status_request) begin
    if (status_request === 1'b1) begin
      request_rise = $realtime;
      if (take_open) dropped_takes++;
      take_open = 0;
    end else if (status_request === 1'b0 && take_open && take_answering) begin
      dropped_takes++;
      take_open = 0;
    end
  end

  // configuration crossing
  real transfer_change = -100.0;
  int  config_takes = 0;
  bit          config_pending = 0;
  logic [15:0] config_sent;

  always @(transfer) transfer_change = $realtime;

  always @(posedge clk) begin
    if (u_config_side.u_config.take === 1'b1 && judging) begin
      config_takes++;
      if ($realtime - transfer_change < PATH_BOUND_NS) begin
        config_early++;
        report($sformatf("configuration taken %.3f ns after the transfer registers changed", $realtime - transfer_change));
      end
      config_pending = 1;
      config_sent = transfer[15:0];
    end
  end

  always @(negedge clk) begin
    if (config_pending) begin
      if (u_config_side.u_config.held_eps2 !== config_sent) begin
        config_values++;
        report($sformatf("configuration held %h, sent %h", u_config_side.u_config.held_eps2, config_sent));
      end
      config_pending = 0;
    end
  end

  // four-phase EPS2 write
  task automatic write_eps2(logic [15:0] value);
    @(posedge reg_clk);
    #1.0;
    reg_we = 1'b1;
    reg_addr = 12'h004;
    reg_wdata = {16'h0, value};
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) @(posedge reg_clk);
    #1.0;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(posedge reg_clk);
  endtask

  // Place a reset at an offset from the rise of the status request, with the handshakes
  // running before and after it
  task automatic place_reset(bit compute, real offset_ns, real width_ns);
    @(posedge status_request);
    #(offset_ns);
    if (compute) rst_n = 1'b0;
    else reg_rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(20 * REG_PERIOD_NS);
    if (random_word() % 4 == 0) write_eps2(16'(random_word()));
  endtask

  function automatic int violations();
    return snapshot_moves + copy_unpaired + copy_values + copy_early + config_early + config_values;
  endfunction

  task automatic print_counts(string when);
    $display("top_crossing: %s: %0d takes, %0d copies, %0d takes not copied, %0d configuration takes, %0d violations",
             when, takes, copies, dropped_takes, config_takes, violations());
  endtask

  initial begin
    int placements;
    real phase_step;

    // start both domains
    #(10 * REG_PERIOD_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(30 * REG_PERIOD_NS);
    judging = 1;
    if (copies == 0 && takes == 0) $display("top_crossing: handshakes start after both resets");

    // compute resets over the clock phases
    placements = 0;
    phase_step = CLK_PERIOD_NS / PHASES;
    for (int phase = 0; phase < PHASES; phase++) begin
      @(posedge clk);
      clk_stretch_ns = phase_step * (phase % 2 == 0 ? 1.0 : 5.0);
      for (int k = 0; k < COMPUTE_OFFSETS; k++) begin
        place_reset(1'b1, 0.371 * k, COMPUTE_PULSE_NS);
        placements++;
      end
      print_counts($sformatf("phase %0d, %0d compute reset placements", phase, placements));
    end

    // short register resets of 4 ns and 7 ns
    for (int k = 0; k < REGISTER_OFFSETS; k++) begin
      place_reset(1'b0, 0.231 * k, 4.0);
      place_reset(1'b0, 0.231 * k + 0.113, 7.0);
      placements += 2;
      if (k % 50 == 49) print_counts($sformatf("%0d placements with register resets", placements));
    end

    // leave time for the last checks
    #(20 * REG_PERIOD_NS);
    judging = 0;
    print_counts($sformatf("%0d placements", placements));
    $display("top_crossing: violations: snapshot moved %0d, copy unpaired %0d, copy values %0d, copy early %0d, configuration early %0d, configuration values %0d",
             snapshot_moves, copy_unpaired, copy_values, copy_early, config_early, config_values);
    if (copies < placements) begin
      $display("top_crossing: FAIL, only %0d copies for %0d placements", copies, placements);
      $fatal(1);
    end
    if (violations() != 0) begin
      $display("top_crossing: FAIL, %0d violations in %0d placements", violations(), placements);
      $fatal(1);
    end
    $display("top_crossing: PASS, %0d placements, %0d copies, 0 violations", placements, copies);
    $finish;
  end

  // watchdog
  initial begin
    #2_000_000;
    $display("top_crossing: FAIL, watchdog at 2 ms");
    $fatal(1);
  end

endmodule
