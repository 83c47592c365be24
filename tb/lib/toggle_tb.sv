// Held register and pulse crossing testbench

`timescale 1ps / 1ps

module toggle_tb;

  localparam int TRAFFIC_WRITES = 400;
  localparam int RESET_SLOW_CLOCKS = 6;

  // A side takes either reset through a copy at its own clock, two to three of its clocks after it
  // asserts, so it must hold its ports from the third of its edges in the reset, which the fourth
  // edge that finds the reset high samples
  localparam int RESET_EDGES = 4;

  // Generate drifting clocks
  real source_mhz = 120.0;
  real target_mhz = 60.01;
  real drift_ppm = 300.0;
  logic source_clock = 1'b0;
  logic target_clock = 1'b0;
  realtime source_last_edge = 0.0;
  realtime source_next_edge = 0.0;
  realtime target_last_edge = 0.0;
  realtime target_next_edge = 0.0;

  initial begin : source_clock_source
    real ideal;
    ideal = 0.0;
    forever begin
      ideal += 0.5e6 / source_mhz * (1.0 + drift_ppm * 1.0e-6 * $sin(ideal * 6.2832 / 7.1e6));
      source_next_edge = ideal;
      #(ideal - $realtime);
      source_clock = !source_clock;
      source_last_edge = $realtime;
    end
  end

  initial begin : target_clock_source
    real ideal;
    ideal = 0.0;
    forever begin
      ideal += 0.5e6 / target_mhz * (1.0 - drift_ppm * 1.0e-6 * $sin(ideal * 6.2832 / 5.3e6));
      target_next_edge = ideal;
      #(ideal - $realtime);
      target_clock = !target_clock;
      target_last_edge = $realtime;
    end
  end

  // Reset each domain
  logic source_reset_request = 1'b1;
  logic target_reset_request = 1'b1;
  logic source_reset, target_reset;

  cdc_reset_sync source_reset_sync (
    .clock(source_clock), .async_reset(source_reset_request), .reset(source_reset)
  );
  cdc_reset_sync target_reset_sync (
    .clock(target_clock), .async_reset(target_reset_request), .reset(target_reset)
  );

  // Drive both crossings with the same writes, each taken only with its source_ready high
  logic        source_write = 1'b0;
  logic [31:0] source_value = '0;
  logic        held_ready, pulse_ready;
  logic        target_update, target_pulse;
  logic [31:0] target_value;

  cdc_held_register #(.WIDTH(32)) held (
    .source_clock, .source_reset, .source_write, .source_value, .source_ready(held_ready),
    .target_clock, .target_reset, .target_update, .target_value
  );

  cdc_pulse pulse (
    .source_clock, .source_reset, .source_pulse(source_write), .source_ready(pulse_ready),
    .target_clock, .target_reset, .target_pulse
  );

  // Count the results of each crossing
  int errors = 0;
  int held_errors = 0;
  int pulse_errors = 0;
  int passed = 0;
  int failed = 0;
  string test_name = "start";
  string failed_names [$];

  function automatic void fail(bit on_pulse, string message);
    errors++;
    if (on_pulse)
      pulse_errors++;
    else
      held_errors++;
    if ((on_pulse ? pulse_errors : held_errors) <= 8)
      $display("  error at %0.3f ns: %s: %s", $realtime / 1000.0,
               on_pulse ? "pulse" : "held register", message);
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    held_errors = 0;
    pulse_errors = 0;
    $display("toggle_tb: %s", name);
  endtask

  task automatic report(string device, int count);
    if (count == 0) begin
      passed++;
      $display("PASS %s, %s", device, test_name);
    end else begin
      failed++;
      failed_names.push_back({device, ", ", test_name});
      $display("FAIL %s, %s (%0d errors)", device, test_name, count);
    end
  endtask

  task automatic end_test();
    report("held register", held_errors);
    report("pulse", pulse_errors);
  endtask

  // Track the writes
  // A write or pulse taken just before a reset may be dropped where the rules allow it
  typedef struct {
    logic [31:0] value;
    realtime     time_written;
    realtime     due;
    bit          first_after_reset;
    bit          may_drop;
  } write_t;

  write_t held_expected [$];
  write_t pulse_expected [$];
  int spacing_clocks = 7;
  realtime next_allowed = 0.0;
  bit writing = 1'b0;
  bit hold_write = 1'b0;
  bit held_may_drop = 1'b0;
  bit pulse_may_drop = 1'b0;
  int writes = 0;
  int held_dropped = 0;
  int pulse_dropped = 0;
  int clocks_out_of_reset = 0;
  int source_reset_at_source = 0;
  int target_reset_at_source = 0;
  realtime source_release = 0.0;
  realtime target_release = 0.0;

  function automatic realtime source_period_min();
    return 1.0e6 / source_mhz * (1.0 - drift_ppm * 1.0e-6);
  endfunction

  function automatic realtime target_period_max();
    return 1.0e6 / target_mhz * (1.0 + drift_ppm * 1.0e-6);
  endfunction

  // Write nonzero values, so that the reset value is never a written one
  function automatic logic [31:0] new_value();
    logic [31:0] value;
    value = $urandom();
    return value == 0 ? 32'h1 : value;
  endfunction

  // Give a write seven target clocks from when the target is surely out of reset, because its
  // update is sampled within six and seen by the logic one clock later
  function automatic write_t new_write(bit first_after_reset);
    write_t write;
    realtime start;
    start = source_release + 3.0 * target_period_max();
    if (target_release > start)
      start = target_release;
    if ($realtime > start)
      start = $realtime;
    write.value = source_value;
    write.time_written = $realtime;
    write.due = start + 7.0 * target_period_max();
    write.first_after_reset = first_after_reset;
    write.may_drop = 1'b0;
    return write;
  endfunction

  always @(negedge source_reset)
    source_release = $realtime;

  always @(negedge target_reset)
    target_release = $realtime;

  always @(posedge source_clock) begin
    bit taken;
    write_t write;

    // Record the writes that each crossing takes and count the dropped ones
    taken = source_write && (held_ready || pulse_ready);
    if (source_write) begin
      if (held_ready) begin
        write = new_write(hold_write);
        write.may_drop = held_may_drop;
        held_expected.push_back(write);
      end else begin
        held_dropped++;
      end
      if (pulse_ready) begin
        write = new_write(hold_write);
        write.may_drop = pulse_may_drop;
        pulse_expected.push_back(write);
      end else begin
        pulse_dropped++;
      end
    end
    if (taken) begin
      writes++;
      next_allowed = $realtime + spacing_clocks * target_period_max();
    end

    // Check source_ready against the resets of both sides
    source_reset_at_source = source_reset ? source_reset_at_source + 1 : 0;
    target_reset_at_source = target_reset ? target_reset_at_source + 1 : 0;
    if ((source_reset_at_source >= RESET_EDGES || target_reset_at_source >= RESET_EDGES) && held_ready)
      fail(1'b0, "source_ready high while a side is in reset");
    if ((source_reset_at_source >= RESET_EDGES || target_reset_at_source >= RESET_EDGES) && pulse_ready)
      fail(1'b1, "source_ready high while a side is in reset");
    clocks_out_of_reset = source_reset || target_reset ? 0 : clocks_out_of_reset + 1;
    if (clocks_out_of_reset == 4 && !held_ready)
      fail(1'b0, "source_ready low 4 source clocks after both resets ended");
    if (clocks_out_of_reset == 4 && !pulse_ready)
      fail(1'b1, "source_ready low 4 source clocks after both resets ended");

    // Offer a new value on every clock of a held write until a crossing takes it
    if (hold_write && taken)
      hold_write = 1'b0;
    if (hold_write) begin
      source_write <= 1'b1;
      source_value <= new_value();
    end else if (writing && $realtime + source_period_min() >= next_allowed &&
                 $urandom_range(1) == 1) begin
      source_write <= 1'b1;
      source_value <= new_value();
    end else begin
      source_write <= 1'b0;
    end
  end

  // Check the target side
  logic [31:0] last_target_value = '0;
  bit value_cleared = 1'b0;
  int updates = 0;
  int target_pulses = 0;
  int target_reset_at_target = 0;

  function automatic string first_taken(write_t write);
    return write.first_after_reset ? ", the first taken after the reset," : "";
  endfunction

  // The target is cleared by its own reset only, through its copy, so its value may drop to 0
  // without an update in the first three of its edges in that reset and must read 0 from then
  // on until the next update. The source's reset never changes it.
  always @(posedge target_clock) begin
    write_t expected;
    bit in_reset, in_lag;
    target_reset_at_target = target_reset ? target_reset_at_target + 1 : 0;
    in_reset = target_reset_at_target >= RESET_EDGES;
    in_lag = target_reset_at_target > 0 && !in_reset;
    if (in_reset)
      value_cleared = 1'b1;
    if (target_update) begin
      updates++;
      if (in_reset)
        fail(1'b0, "target_update during target reset");
      if (held_expected.size() == 0) begin
        fail(1'b0, $sformatf("update carrying %h with no write", target_value));
      end else begin
        expected = held_expected.pop_front();
        if (target_value != expected.value)
          fail(1'b0, $sformatf("update carried %h, the write gave %h (missed or torn value)",
                               target_value, expected.value));
      end
      value_cleared = 1'b0;
    end else if (in_lag && target_value == '0) begin
      value_cleared = 1'b1;
    end else if (value_cleared && target_value != '0) begin
      fail(1'b0, $sformatf("target_value reads %h after a reset, before any update", target_value));
    end else if (!value_cleared && target_value != last_target_value) begin
      fail(1'b0, $sformatf("target_value changed to %h without target_update", target_value));
    end
    last_target_value = target_value;

    if (target_pulse) begin
      target_pulses++;
      if (in_reset)
        fail(1'b1, "target_pulse during target reset");
      if (pulse_expected.size() == 0)
        fail(1'b1, "target pulse with no source pulse");
      else
        void'(pulse_expected.pop_front());
    end

    // Report a write that has not arrived by its due time as missed
    if (held_expected.size() != 0 && $realtime > held_expected[0].due) begin
      if (!held_expected[0].may_drop)
        fail(1'b0, $sformatf("write of %h at %0.3f ns%s missed", held_expected[0].value,
                             held_expected[0].time_written / 1000.0, first_taken(held_expected[0])));
      void'(held_expected.pop_front());
    end
    if (pulse_expected.size() != 0 && $realtime > pulse_expected[0].due) begin
      if (!pulse_expected[0].may_drop)
        fail(1'b1, $sformatf("source pulse at %0.3f ns%s missed",
                             pulse_expected[0].time_written / 1000.0, first_taken(pulse_expected[0])));
      void'(pulse_expected.pop_front());
    end
  end

  // Place every reset edge off the clock edges
  function automatic bit clocks_quiet();
    return $realtime - source_last_edge > 3.0 && source_next_edge - $realtime > 3.0 &&
           $realtime - target_last_edge > 3.0 && target_next_edge - $realtime > 3.0;
  endfunction

  task automatic wait_quiet();
    #1;
    while (!clocks_quiet())
      #1;
  endtask

  task automatic wait_source_clocks(int count);
    repeat (count) @(posedge source_clock);
  endtask

  task automatic wait_target_clocks(int count);
    repeat (count) @(posedge target_clock);
  endtask

  // Hold a reset request for the shortest reset that the rules allow, six clocks of the slower side
  function automatic realtime slow_period_max();
    real slow_mhz;
    slow_mhz = source_mhz < target_mhz ? source_mhz : target_mhz;
    return 1.0e6 / slow_mhz * (1.0 + drift_ppm * 1.0e-6);
  endfunction

  task automatic hold_reset(realtime requested_at);
    while ($realtime < requested_at + RESET_SLOW_CLOCKS * slow_period_max())
      @(posedge source_clock or posedge target_clock);
  endtask

  task automatic settle();
    writing = 1'b0;
    wait_source_clocks(2);
    wait_target_clocks(8);
  endtask

  task automatic restart(real source_frequency, real target_frequency);
    realtime requested_at;
    settle();
    wait_quiet();
    source_reset_request = 1'b1;
    target_reset_request = 1'b1;
    source_mhz = source_frequency;
    target_mhz = target_frequency;
    requested_at = $realtime;
    wait_source_clocks(4);
    wait_target_clocks(4);
    hold_reset(requested_at);
    held_expected.delete();
    pulse_expected.delete();
    wait_quiet();
    source_reset_request = 1'b0;
    target_reset_request = 1'b0;
    wait_target_clocks(4);
    wait_source_clocks(4);
    next_allowed = 0.0;
    held_dropped = 0;
    pulse_dropped = 0;
  endtask

  task automatic write_count(int count);
    int goal, last, idle;
    goal = writes + count;
    last = writes;
    idle = 0;
    writing = 1'b1;
    while (writes < goal && idle < 1000) begin
      @(posedge source_clock);
      idle = writes == last ? idle + 1 : 0;
      last = writes;
    end
    writing = 1'b0;
    if (writes < goal)
      fail(1'b0, $sformatf("no write taken in 1000 source clocks, %0d of %0d written",
                           count - (goal - writes), count));
    settle();
  endtask

  // Run the tests
  task automatic test_spacing(string pair);
    int first_update, first_pulse;
    begin_test($sformatf("writes %0d target clocks apart, %s", spacing_clocks, pair));
    restart(source_mhz, target_mhz);
    first_update = updates;
    first_pulse = target_pulses;
    write_count(TRAFFIC_WRITES);
    $display("  %0d writes, %0d updates, %0d target pulses", TRAFFIC_WRITES,
             updates - first_update, target_pulses - first_pulse);
    end_test();
  endtask

  // Bring both toggles to the given level with two or three writes. No reset clears a toggle, so
  // its level is the parity of every write taken since the start.
  task automatic write_to_level(bit toggle);
    write_count(writes % 2 == int'(toggle) ? 2 : 3);
  endtask

  // Reset one side with the toggle at a known level, offering a write on every
  // source clock from the reset until a crossing takes it
  task automatic test_reset(string pair, bit source_side, bit toggle);
    int clocks;
    realtime requested_at;
    begin_test($sformatf("%s reset with the toggle at %0d, %s", source_side ? "source" : "target",
                         toggle, pair));
    restart(source_mhz, target_mhz);
    write_to_level(toggle);
    wait_quiet();
    if (source_side)
      source_reset_request = 1'b1;
    else
      target_reset_request = 1'b1;
    requested_at = $realtime;

    // Start offering once the source sees the reset, at most three source clocks into it
    clocks = 0;
    while ((held_ready || pulse_ready) && clocks < 4) begin
      @(posedge source_clock);
      clocks++;
    end
    hold_write = 1'b1;
    if (source_side)
      wait_source_clocks($urandom_range(1, 3));
    else
      wait_target_clocks($urandom_range(1, 3));
    hold_reset(requested_at);
    wait_quiet();
    source_reset_request = 1'b0;
    target_reset_request = 1'b0;

    // Wait for the held write to be taken
    clocks = 0;
    while (hold_write && clocks < 1000) begin
      @(posedge source_clock);
      clocks++;
    end
    if (hold_write) begin
      fail(1'b0, "no write taken in 1000 source clocks after the reset");
      hold_write = 1'b0;
    end
    $display("  writes dropped while source_ready was low: %0d held register, %0d pulse",
             held_dropped, pulse_dropped);
    if (held_dropped == 0)
      fail(1'b0, "no write offered while source_ready was low");
    if (pulse_dropped == 0)
      fail(1'b1, "no write offered while source_ready was low");
    settle();
    write_count(3);
    end_test();
  endtask

  // Reset the source twice, the second time just after a write that was taken with source_ready
  // high between the two resets. The write must be delivered, because the target is cleared by its
  // own reset only. The pulse may drop it.
  task automatic test_close_resets(string pair, bit toggle);
    int clocks;
    realtime requested_at, first_end, gap;
    begin_test($sformatf("two source resets close together with the toggle at %0d, %s", toggle, pair));
    restart(source_mhz, target_mhz);
    write_to_level(toggle);

    // Reset the source for the shortest time allowed
    wait_quiet();
    source_reset_request = 1'b1;
    requested_at = $realtime;
    hold_reset(requested_at);
    wait_quiet();
    source_reset_request = 1'b0;

    // Offer a write on every source clock until a crossing takes one
    pulse_may_drop = 1'b1;
    @(negedge source_reset);
    first_end = $realtime;
    hold_write = 1'b1;
    clocks = 0;
    while (hold_write && clocks < 20) begin
      @(posedge source_clock);
      #1;
      clocks++;
    end
    pulse_may_drop = 1'b0;
    if (hold_write) begin
      fail(1'b0, "no write taken in 20 source clocks after the first reset");
      hold_write = 1'b0;
    end

    // Reset the source again within a source clock of the write
    #($urandom_range(1, int'(1.0e6 / source_mhz) - 10));
    wait_quiet();
    source_reset_request = 1'b1;
    requested_at = $realtime;
    gap = ($realtime - first_end) * target_mhz / 1.0e6;
    hold_reset(requested_at);
    wait_quiet();
    source_reset_request = 1'b0;
    $display("  second reset %0.1f target clocks after the first ended, write taken at its source clock %0d",
             gap, clocks);
    settle();
    write_count(3);
    end_test();
  endtask

  // Reset the target within a target clock of a write, so that the toggle is on its way through
  // the chain while the target's copy of the reset asserts. The reset may mask the write and the
  // pulse, but no update or pulse may appear in it.
  task automatic test_reset_in_flight(string pair, bit toggle);
    int clocks;
    realtime requested_at;
    begin_test($sformatf("target reset after a write with the toggle at %0d, %s", toggle, pair));
    restart(source_mhz, target_mhz);
    write_to_level(toggle);

    // Offer a write on every source clock until a crossing takes one
    held_may_drop = 1'b1;
    pulse_may_drop = 1'b1;
    hold_write = 1'b1;
    clocks = 0;
    while (hold_write && clocks < 20) begin
      @(posedge source_clock);
      #1;
      clocks++;
    end
    held_may_drop = 1'b0;
    pulse_may_drop = 1'b0;
    if (hold_write) begin
      fail(1'b0, "no write taken in 20 source clocks");
      hold_write = 1'b0;
    end

    #($urandom_range(1, int'(1.0e6 / target_mhz) - 10));
    wait_quiet();
    target_reset_request = 1'b1;
    requested_at = $realtime;
    hold_reset(requested_at);
    wait_quiet();
    target_reset_request = 1'b0;
    settle();
    write_count(3);
    end_test();
  endtask

  task automatic run_pair(real source_frequency, real target_frequency);
    string pair;
    pair = $sformatf("%0.2f to %0.2f MHz", source_frequency, target_frequency);
    source_mhz = source_frequency;
    target_mhz = target_frequency;
    test_spacing(pair);
    for (int side = 0; side < 2; side++)
      for (int toggle = 0; toggle < 2; toggle++)
        test_reset(pair, 1'(side), 1'(toggle));
    for (int toggle = 0; toggle < 2; toggle++)
      test_close_resets(pair, 1'(toggle));
    for (int toggle = 0; toggle < 2; toggle++)
      test_reset_in_flight(pair, 1'(toggle));
  endtask

  initial begin
    bit only_spacing;
    if (!$value$plusargs("spacing=%d", spacing_clocks))
      spacing_clocks = 7;
    only_spacing = $test$plusargs("only_spacing");
    $display("toggle_tb: writes at least %0d target clocks apart, drift %0.0f ppm",
             spacing_clocks, drift_ppm);

    if (only_spacing) begin
      source_mhz = 150.0;
      target_mhz = 60.01;
      test_spacing("150.00 to 60.01 MHz");
    end else begin
      run_pair(120.0, 60.01);
      run_pair(150.0, 120.0);
      run_pair(60.01, 150.0);
      run_pair(150.0, 60.01);
    end

    foreach (failed_names[i])
      $display("toggle_tb: failed %s", failed_names[i]);
    $display("toggle_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "toggle_tb: %0d tests failed", failed);
    $finish;
  end

endmodule
