// Testbench case records and utilities

// Include this inside the bench module, after it declares MAX_LINES, period_ns,
// test_name, seed, clk, drive_tick and cycle.

  // case vectors
  logic [135:0] stimulus [MAX_LINES];
  logic [131:0] expected [MAX_LINES];
  int           stimulus_count;
  int           expected_count;

  // error count and random state
  int errors = 0;
  int unsigned rng_state;

  // folder of the case vectors, from the project's root
  string case_root = "tests/cases";

  // read options and seed the random numbers
  task automatic read_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_root));
    rng_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (rng_state == 0) rng_state = 1;
  endtask

  // random numbers
  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [127:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // error reporting
  event stop_event;

  task automatic fail_now(string message);
    $display("error: cycle %0d: %s", cycle, message);
    $display("BENCH FAIL (%s, seed %0d)", test_name, seed);
    $finish;
    @(stop_event);
  endtask

  task automatic error(string message);
    $display("error: cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 8) begin
      $display("BENCH FAIL (%s, seed %0d): %0d errors", test_name, seed, errors);
      $finish;
      @(stop_event);
    end
  endtask

  // Read LEVEL/NAME/stimulus.hex and expected.hex under the case folder. The stimulus ends
  // at the first record with operation 0xF, the expected lines at the first all-ones line.
  task automatic load_case(string level, string name);
    string stimulus_path;
    string expected_path;
    int    handle;

    stimulus_path = $sformatf("%s/%s/%s/stimulus.hex", case_root, level, name);
    expected_path = $sformatf("%s/%s/%s/expected.hex", case_root, level, name);
    foreach (stimulus[i]) stimulus[i] = '0;
    foreach (expected[i]) expected[i] = '0;

    handle = $fopen(stimulus_path, "r");
    if (handle == 0) fail_now($sformatf("cannot open %s", stimulus_path));
    $fclose(handle);
    handle = $fopen(expected_path, "r");
    if (handle == 0) fail_now($sformatf("cannot open %s", expected_path));
    $fclose(handle);

    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);

    stimulus_count = -1;
    for (int i = 0; i < MAX_LINES; i++) begin
      if (stimulus[i][135:132] == 4'hF) begin
        stimulus_count = i;
        break;
      end
    end
    if (stimulus_count < 0) fail_now($sformatf("%s has no end record", stimulus_path));

    expected_count = -1;
    for (int i = 0; i < MAX_LINES; i++) begin
      if (expected[i] == {132{1'b1}}) begin
        expected_count = i;
        break;
      end
    end
    if (expected_count < 0) fail_now($sformatf("%s has no end line", expected_path));
  endtask

  // free-running clock
  task automatic run_clock();
    forever #(period_ns / 2.0) clk = ~clk;
  endtask

  task automatic wait_until(int target_cycle);
    while (cycle < target_cycle) @(drive_tick);
  endtask

  // watchdog
  task automatic run_watchdog(int limit_cycles);
    wait (cycle >= limit_cycles);
    fail_now($sformatf("watchdog: no end after %0d cycles", limit_cycles));
  endtask
