// Async FIFO testbench

`timescale 1ps / 1ps

module fifo_tb #(
  parameter int DEPTH_LOG2 = 4
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int TRAFFIC_WORDS = 3000;
  localparam int RESETS_PER_TEST = 6;
  localparam int RESET_SLOW_CLOCKS = 6;
  localparam logic [7:0] PLAIN = 8'hA5;
  localparam logic [7:0] MARKED = 8'hC3;

  // Generate drifting clocks
  real write_mhz = 60.01;
  real read_mhz = 150.0;
  real drift_ppm = 300.0;
  logic write_clock = 1'b0;
  logic read_clock = 1'b0;
  realtime write_last_edge = 0.0;
  realtime write_next_edge = 0.0;
  realtime read_last_edge = 0.0;
  realtime read_next_edge = 0.0;

  // Place every edge from its ideal time so that rounding never adds up
  initial begin : write_clock_source
    real ideal;
    ideal = 0.0;
    forever begin
      ideal += 0.5e6 / write_mhz * (1.0 + drift_ppm * 1.0e-6 * $sin(ideal * 6.2832 / 7.1e6));
      write_next_edge = ideal;
      #(ideal - $realtime);
      write_clock = !write_clock;
      write_last_edge = $realtime;
    end
  end

  initial begin : read_clock_source
    real ideal;
    ideal = 0.0;
    forever begin
      ideal += 0.5e6 / read_mhz * (1.0 - drift_ppm * 1.0e-6 * $sin(ideal * 6.2832 / 5.3e6));
      read_next_edge = ideal;
      #(ideal - $realtime);
      read_clock = !read_clock;
      read_last_edge = $realtime;
    end
  end

  // Reset each domain at any time, release on its clock
  logic write_reset_request = 1'b1;
  logic read_reset_request = 1'b1;
  logic write_reset, read_reset;

  cdc_reset_sync write_reset_sync (
    .clock(write_clock), .async_reset(write_reset_request), .reset(write_reset)
  );
  cdc_reset_sync read_reset_sync (
    .clock(read_clock), .async_reset(read_reset_request), .reset(read_reset)
  );

  // Connect the FIFO
  logic        source_valid = 1'b0;
  logic        sink_ready = 1'b0;
  logic        write_valid, write_ready, write_peer_reset;
  logic [31:0] write_data = '0;
  logic        read_valid, read_ready, read_peer_reset;
  logic [31:0] read_data;

  // Gate each handshake with its domain reset taken through a register, as the units around the
  // FIFO do, so that a handshake can meet the reset in the clock after it asserts
  logic write_unit_reset = 1'b1;
  logic read_unit_reset = 1'b1;

  always @(posedge write_clock)
    write_unit_reset <= write_reset;

  always @(posedge read_clock)
    read_unit_reset <= read_reset;

  assign write_valid = source_valid && !write_unit_reset;
  assign read_ready = sink_ready && !read_unit_reset;

  cdc_async_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2)) fifo (
    .write_clock, .write_reset, .write_valid, .write_ready, .write_data, .write_peer_reset,
    .read_clock, .read_reset, .read_valid, .read_ready, .read_data, .read_peer_reset
  );

  // Count the results
  int errors = 0;
  int test_errors = 0;
  int passed = 0;
  int failed = 0;
  string test_name = "start";
  string failed_names [$];

  function automatic void fail(string message);
    errors++;
    test_errors++;
    if (test_errors <= 10)
      $display("  error at %0.3f ns: %s", $realtime / 1000.0, message);
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    test_errors = 0;
    $display("fifo_tb: %s", name);
  endtask

  task automatic end_test();
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      failed_names.push_back(test_name);
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
  endtask

  // Track the accepted words
  // A word accepted after either reset asserted, while the write port is still live, is written in
  // the lag of that reset and must never be read.
  logic [31:0] expected [$];
  bit discarded [logic [31:0]];
  bit lag_words [logic [31:0]];
  int lag_accepted = 0;
  bit marked [logic [31:0]];
  int accepted = 0;
  int delivered = 0;
  int full_seen = 0;
  int empty_seen = 0;

  // The read side can still read the words lost to a reset until its logic sees the reset, in its
  // own register or in read_peer_reset
  bit read_behind = 1'b0;

  function automatic void accept_word(logic [31:0] word);
    expected.push_back(word);
    accepted++;
    if (expected.size() > DEPTH)
      fail($sformatf("overflow, %0d words accepted into %0d places", expected.size(), DEPTH));
  endfunction

  function automatic void deliver_word(logic [31:0] word);
    int position;
    delivered++;
    if (marked.exists(word))
      marked[word] = 1'b1;
    if (expected.size() != 0 && expected[0] == word) begin
      void'(expected.pop_front());
      return;
    end
    if (discarded.exists(word)) begin
      if (!read_behind)
        fail($sformatf("stale word %h from before a reset", word));
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("underflow, word %h read with nothing accepted", word));
      return;
    end

    // Resynchronize on a skipped word so that one loss is one error
    position = -1;
    foreach (expected[i])
      if (position < 0 && expected[i] == word)
        position = i;
    if (position < 0) begin
      fail($sformatf("word %h never written, expected %h", word, expected[0]));
    end else begin
      fail($sformatf("word %h lost, got %h, %0d words skipped", expected[0], word, position));
      repeat (position + 1)
        void'(expected.pop_front());
    end
  endfunction

  // Remember the words lost to a reset, so that a late one shows as stale
  function automatic void discard_all();
    foreach (expected[i])
      discarded[expected[i]] = 1'b1;
    expected.delete();
    read_behind = 1'b1;
  endfunction

  // Check a word that the read logic drops because it sees a reset at the same edge
  function automatic void drop_word(logic [31:0] word);
    if (!discarded.exists(word))
      fail($sformatf("word %h read in a reset that was not accepted before it", word));
  endfunction

  // Drive the write side
  int write_percent = 0;
  int read_percent = 0;
  int words_left = 0;
  int sequence_number = 0;
  bit arm_after_reset = 1'b0;
  bit armed = 1'b0;
  bit mark_next_write = 1'b0;

  function automatic logic [31:0] new_word(bit mark);
    sequence_number++;
    if (words_left > 0)
      words_left--;
    if (mark) begin
      marked[{MARKED, 24'(sequence_number)}] = 1'b0;
      return {MARKED, 24'(sequence_number)};
    end
    return {PLAIN, 24'(sequence_number)};
  endfunction

  always @(posedge write_clock) begin
    bit taken;
    taken = write_valid && write_ready;
    if (taken && (write_reset || read_reset || write_peer_reset)) begin
      lag_words[write_data] = 1'b1;
      lag_accepted++;
    end else if (taken) begin
      accept_word(write_data);
    end
    if (write_valid && !write_ready && expected.size() == DEPTH)
      full_seen++;

    // Offer a marked word during reset so that it is valid in the first cycle after
    if (write_reset) begin
      if (!arm_after_reset) begin
        source_valid <= 1'b0;
      end else if (!armed) begin
        source_valid <= 1'b1;
        write_data <= new_word(1'b1);
        armed = 1'b1;
      end
    end else begin
      armed = 1'b0;
      if (mark_next_write) begin
        mark_next_write = 1'b0;
        if (source_valid && !taken)
          marked[write_data] = 1'b0;
        else begin
          source_valid <= 1'b1;
          write_data <= new_word(1'b1);
        end
      end else if (!source_valid || taken) begin
        if (words_left > 0 && $urandom_range(99) < write_percent) begin
          source_valid <= 1'b1;
          write_data <= new_word(1'b0);
        end else begin
          source_valid <= 1'b0;
        end
      end
    end
  end

  // Write in the first write cycle after a read reset ends
  always @(negedge read_reset)
    if (arm_after_reset)
      mark_next_write = 1'b1;

  // Drive the read side
  always @(posedge read_clock) begin
    bit read_logic_reset;
    read_logic_reset = read_unit_reset || read_peer_reset;
    if (read_valid && expected.size() == 0 && !read_behind && !read_logic_reset &&
        !(read_ready && discarded.exists(read_data)))
      fail("read_valid with no word accepted");
    if (read_ready && !read_valid && expected.size() == 0)
      empty_seen++;
    if (read_valid && read_ready) begin
      if (lag_words.exists(read_data))
        fail($sformatf("word %h accepted in the lag of a reset read", read_data));
      else if (read_logic_reset)
        drop_word(read_data);
      else
        deliver_word(read_data);
    end
    if (read_logic_reset)
      read_behind = 1'b0;
    sink_ready <= read_reset || $urandom_range(99) < read_percent;
  end

  // Watch resets and handshakes
  // A side takes either reset through a copy at its own clock, two to three of its clocks after it
  // asserts, so it must hold its port from the third of its edges in the reset, which the fourth
  // edge that finds the reset high samples.
  localparam int RESET_EDGES = 4;
  localparam int GAP_CLOCKS = 6;

  int write_peer_clocks = 0;
  int read_peer_clocks = 0;
  int write_reset_at_write = 0;
  int read_reset_at_write = 0;
  int read_reset_at_read = 0;
  int write_reset_at_read = 0;
  int write_gap = 0;
  int read_gap = 0;

  always @(posedge write_clock) begin
    write_reset_at_write = write_reset ? write_reset_at_write + 1 : 0;
    read_reset_at_write = read_reset ? read_reset_at_write + 1 : 0;
    if ((write_reset_at_write >= RESET_EDGES || read_reset_at_write >= RESET_EDGES) && write_ready)
      fail("write_ready asserted while a side is in reset");
    if (read_reset_at_write >= RESET_EDGES && !write_peer_reset)
      fail("write_peer_reset low while the read side is in reset");

    write_peer_clocks = write_peer_reset && !read_reset ? write_peer_clocks + 1 : 0;
    if (write_peer_clocks == 4)
      fail("write_peer_reset still asserted 4 write clocks after the read reset");

    write_gap = !write_ready && expected.size() < DEPTH && !write_reset && !read_reset &&
                !write_peer_reset ? write_gap + 1 : 0;
    if (write_gap == GAP_CLOCKS)
      fail($sformatf("write_ready low for %0d clocks with %0d of %0d places used", GAP_CLOCKS,
                     expected.size(), DEPTH));
  end

  always @(posedge read_clock) begin
    read_reset_at_read = read_reset ? read_reset_at_read + 1 : 0;
    write_reset_at_read = write_reset ? write_reset_at_read + 1 : 0;
    if ((read_reset_at_read >= RESET_EDGES || write_reset_at_read >= RESET_EDGES) && read_valid)
      fail("read_valid asserted while a side is in reset");
    if (write_reset_at_read >= RESET_EDGES && !read_peer_reset)
      fail("read_peer_reset low while the write side is in reset");

    read_peer_clocks = read_peer_reset && !write_reset ? read_peer_clocks + 1 : 0;
    if (read_peer_clocks == 4)
      fail("read_peer_reset still asserted 4 read clocks after the write reset");

    read_gap = !read_valid && expected.size() > 0 && !write_reset && !read_reset &&
               !read_peer_reset ? read_gap + 1 : 0;
    if (read_gap == GAP_CLOCKS)
      fail($sformatf("read_valid low for %0d clocks with %0d words accepted", GAP_CLOCKS,
                     expected.size()));
  end

  // Control the resets
  function automatic bit clocks_quiet();
    return $realtime - write_last_edge > 3.0 && write_next_edge - $realtime > 3.0 &&
           $realtime - read_last_edge > 3.0 && read_next_edge - $realtime > 3.0;
  endfunction

  // Move a reset edge off every clock edge to keep the sampling free of races
  task automatic wait_quiet();
    #1;
    while (!clocks_quiet())
      #1;
  endtask

  task automatic wait_write_clocks(int count);
    repeat (count) @(posedge write_clock);
  endtask

  task automatic wait_read_clocks(int count);
    repeat (count) @(posedge read_clock);
  endtask

  // Hold a reset request for the shortest reset that the rules allow, six clocks of the slower side
  function automatic realtime slow_period_max();
    real slow_mhz;
    slow_mhz = write_mhz < read_mhz ? write_mhz : read_mhz;
    return 1.0e6 / slow_mhz * (1.0 + drift_ppm * 1.0e-6);
  endfunction

  task automatic hold_reset(realtime requested_at);
    while ($realtime < requested_at + RESET_SLOW_CLOCKS * slow_period_max())
      @(posedge read_clock or posedge write_clock);
  endtask

  task automatic wait_reset_done();
    while (write_reset || read_reset || write_peer_reset || read_peer_reset)
      @(posedge read_clock or posedge write_clock);
  endtask

  // Restart both sides at the given clocks
  task automatic restart(real write_frequency, real read_frequency);
    realtime requested_at;
    arm_after_reset = 1'b0;
    mark_next_write = 1'b0;
    write_percent = 0;
    read_percent = 0;
    words_left = 0;
    wait_quiet();
    discard_all();
    write_reset_request = 1'b1;
    read_reset_request = 1'b1;
    write_mhz = write_frequency;
    read_mhz = read_frequency;
    requested_at = $realtime;
    wait_write_clocks(4);
    wait_read_clocks(4);
    hold_reset(requested_at);
    marked.delete();
    accepted = 0;
    delivered = 0;
    full_seen = 0;
    empty_seen = 0;
    wait_quiet();
    write_reset_request = 1'b0;
    read_reset_request = 1'b0;
    wait_reset_done();
    wait_write_clocks(2);
  endtask

  // Check both sides three of their own clocks after a reset asserts
  task automatic check_peer(bit write_side);
    fork
      if (write_side) begin
        wait_read_clocks(3);
        #1;
        if (!read_peer_reset)
          fail("read_peer_reset not asserted three read clocks into a write reset");
        if (read_valid)
          fail("read_valid asserted three read clocks into a write reset");
      end else begin
        wait_write_clocks(3);
        #1;
        if (!write_peer_reset)
          fail("write_peer_reset not asserted three write clocks into a read reset");
        if (write_ready)
          fail("write_ready asserted three write clocks into a read reset");
      end
      if (write_side) begin
        wait_write_clocks(3);
        #1;
        if (write_ready)
          fail("write_ready asserted three write clocks into a write reset");
      end else begin
        wait_read_clocks(3);
        #1;
        if (read_valid)
          fail("read_valid asserted three read clocks into a read reset");
      end
    join
  endtask

  task automatic reset_side(bit write_side, int clocks);
    realtime requested_at;
    wait_quiet();
    discard_all();
    if (write_side)
      write_reset_request = 1'b1;
    else
      read_reset_request = 1'b1;
    requested_at = $realtime;
    check_peer(write_side);
    if (write_side)
      wait_write_clocks(clocks);
    else
      wait_read_clocks(clocks);
    hold_reset(requested_at);
    wait_quiet();
    if (write_side)
      write_reset_request = 1'b0;
    else
      read_reset_request = 1'b0;
  endtask

  // Overlap the two reset windows
  task automatic reset_both(int clocks);
    bit write_first;
    realtime first_at, second_at;
    write_first = 1'($urandom_range(1));
    wait_quiet();
    discard_all();
    if (write_first)
      write_reset_request = 1'b1;
    else
      read_reset_request = 1'b1;
    first_at = $realtime;
    check_peer(write_first);
    wait_write_clocks($urandom_range(1, 3));
    wait_quiet();
    write_reset_request = 1'b1;
    read_reset_request = 1'b1;
    second_at = $realtime;
    wait_read_clocks(clocks);
    hold_reset(first_at);
    wait_quiet();
    if (write_first)
      write_reset_request = 1'b0;
    else
      read_reset_request = 1'b0;
    wait_write_clocks($urandom_range(0, 3));
    hold_reset(second_at);
    wait_quiet();
    write_reset_request = 1'b0;
    read_reset_request = 1'b0;
  endtask

  // Vary the traffic
  function automatic int pick_percent();
    int choice;
    choice = $urandom_range(3);
    return choice == 0 ? 0 : choice == 1 ? 30 : choice == 2 ? 70 : 100;
  endfunction

  task automatic random_rates();
    write_percent = pick_percent();
    read_percent = pick_percent();
    if (write_percent == 0 && read_percent == 0)
      read_percent = 70;
  endtask

  task automatic drain();
    int clocks;
    words_left = 0;
    write_percent = 0;
    read_percent = 100;
    wait_reset_done();
    clocks = 0;
    while ((expected.size() != 0 || source_valid) && clocks < 20000) begin
      wait_read_clocks(1);
      clocks++;
    end
    wait_read_clocks(8);
    if (expected.size() != 0)
      fail($sformatf("%0d accepted words never delivered", expected.size()));
  endtask

  task automatic check_marked();
    int missing;
    missing = 0;
    foreach (marked[word])
      if (!marked[word])
        missing++;
    if (missing != 0)
      fail($sformatf("%0d of %0d writes from the first cycle after a reset not delivered",
                     missing, marked.size()));
    else
      $display("  %0d writes from the first cycle after a reset delivered", marked.size());
  endtask

  // Run the tests
  task automatic test_traffic(string pair);
    int segments;
    begin_test({"random stalls, ", pair});
    restart(write_mhz, read_mhz);
    words_left = TRAFFIC_WORDS;
    segments = 0;
    while ((words_left > 0 || expected.size() > 0) && segments < 400) begin
      random_rates();
      wait_write_clocks($urandom_range(20, 300));
      segments++;
    end
    drain();
    if (delivered != accepted || accepted < TRAFFIC_WORDS)
      fail($sformatf("%0d words accepted, %0d delivered, %0d sent", accepted, delivered,
                     TRAFFIC_WORDS));
    if (full_seen == 0)
      fail("the FIFO never reached full");
    if (empty_seen == 0)
      fail("the FIFO never ran empty");
    $display("  %0d words in order, full on %0d write clocks, empty on %0d read clocks",
             delivered, full_seen, empty_seen);
    end_test();
  endtask

  task automatic test_full(string pair);
    begin_test({"full and empty, ", pair});
    restart(write_mhz, read_mhz);
    read_percent = 0;
    write_percent = 100;
    words_left = DEPTH + 8;
    wait_write_clocks(200);
    if (accepted != DEPTH)
      fail($sformatf("%0d words accepted into %0d places with the read side stalled",
                     accepted, DEPTH));
    if (write_ready)
      fail("write_ready asserted while full");
    read_percent = 100;
    wait_read_clocks(400);
    wait_write_clocks(10);
    if (delivered != DEPTH + 8)
      fail($sformatf("%0d of %0d words delivered", delivered, DEPTH + 8));
    if (read_valid)
      fail("read_valid asserted while empty");
    end_test();
  endtask

  // The slower side must move a word on every clock unless the depth limits the
  // rate, with a place returning at most five clocks of each side after its write,
  // four for the pointer's synchronizer and one for the handshake
  task automatic test_throughput(string pair);
    int start_count, count;
    realtime start_time;
    real bound, round_trip_us;
    begin_test({"throughput, ", pair});
    restart(write_mhz, read_mhz);
    write_percent = 100;
    read_percent = 100;
    words_left = 1 << 30;
    wait_write_clocks(100);
    wait_read_clocks(100);
    start_count = delivered;
    start_time = $realtime;
    if (write_mhz < read_mhz)
      wait_write_clocks(2000);
    else
      wait_read_clocks(2000);
    count = delivered - start_count;
    round_trip_us = 5.0 / write_mhz + 5.0 / read_mhz;
    bound = write_mhz < read_mhz ? write_mhz : read_mhz;
    if (DEPTH / round_trip_us < bound)
      bound = DEPTH / round_trip_us;
    bound = bound * ($realtime - start_time) / 1.0e6 * (1.0 - drift_ppm * 1.0e-6) - 2.0;
    $display("  %0d words in %0.1f ns, at least %0.1f required", count,
             ($realtime - start_time) / 1000.0, bound);
    if (count < bound)
      fail($sformatf("%0d words moved, at least %0.1f expected", count, bound));
    drain();
    end_test();
  endtask

  // Reset the write side (mode 0), the read side (1) or both (2)
  task automatic test_reset(string pair, int mode);
    string name;
    int state, lost_before, lag_before;
    name = mode == 0 ? "write reset" : mode == 1 ? "read reset" : "overlapping resets";
    begin_test({name, " in traffic, ", pair});
    restart(write_mhz, read_mhz);
    lost_before = discarded.size();
    lag_before = lag_accepted;
    words_left = 1 << 30;
    arm_after_reset = 1'b1;
    for (int i = 0; i < RESETS_PER_TEST; i++) begin
      // Take each reset when full, when empty or in mid-traffic
      state = i % 3;
      if (state == 0) begin
        write_percent = 100;
        read_percent = 0;
      end else if (state == 1) begin
        write_percent = 0;
        read_percent = 100;
      end else begin
        random_rates();
      end
      wait_write_clocks($urandom_range(60, 400));
      if (state == 2)
        wait_read_clocks($urandom_range(0, 7));
      if (mode == 2)
        reset_both($urandom_range(1, 12));
      else
        reset_side(mode == 0, $urandom_range(1, 20));
      write_percent = 70;
      read_percent = 70;
      wait_reset_done();
      wait_write_clocks($urandom_range(40, 200));
    end
    drain();
    check_marked();
    $display("  %0d resets, %0d words delivered, %0d lost to the resets, %0d accepted in their lag",
             RESETS_PER_TEST, delivered, discarded.size() - lost_before, lag_accepted - lag_before);
    end_test();
  endtask

  task automatic run_pair(real write_frequency, real read_frequency);
    string pair;
    pair = $sformatf("%0.2f to %0.2f MHz", write_frequency, read_frequency);
    write_mhz = write_frequency;
    read_mhz = read_frequency;
    test_traffic(pair);
    test_full(pair);
    test_throughput(pair);
    test_reset(pair, 0);
    test_reset(pair, 1);
    test_reset(pair, 2);
  endtask

  initial begin
    $display("fifo_tb: depth %0d, drift %0.0f ppm", DEPTH, drift_ppm);
    run_pair(60.01, 150.0);
    run_pair(150.0, 60.01);
    run_pair(150.0, 120.0);
    run_pair(120.0, 150.0);
    run_pair(120.0, 60.01);
    run_pair(60.01, 120.0);
    run_pair(125.0, 125.01);

    foreach (failed_names[i])
      $display("fifo_tb: failed %s", failed_names[i]);
    $display("fifo_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "fifo_tb: %0d tests failed", failed);
    $finish;
  end

endmodule
