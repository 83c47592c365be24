// Async FIFO write reset at a write edge

`timescale 1ps / 1ps

/* verilator lint_off DECLFILENAME */

// A signal as a register or RAM port takes it at a clock edge
// Every bit that changed within SKEW_PS before the edge is taken old or new at random, because the
// routing delay differs from bit to bit.
module skewed_signal #(
  parameter int WIDTH = 1,
  parameter realtime SKEW_PS = 1000.0
) (
  input logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] latest, previous;
  realtime changed_at = -1.0e9;

  always @(value)
    if (value !== latest) begin
      previous = latest;
      latest = value;
      changed_at = $realtime;
    end

  function automatic logic [WIDTH-1:0] sample();
    logic [WIDTH-1:0] mask;
    if (changed_at == $realtime || $realtime - changed_at >= SKEW_PS)
      return value;
    for (int i = 0; i < WIDTH; i++)
      mask[i] = 1'($urandom_range(1));
    return (value & mask) | (previous & ~mask);
  endfunction

endmodule

// Storage of the FIFO as its RAM takes the write port
// A shadow storage takes the bank write enables, the address and the data through skewed_signal at
// every write edge, so that an enable or address that changes shortly before the edge writes where
// the RAM on the board could write. Each write must land on the slot that the write pointer took
// at the last edge and never on a word that the read side can still read, and each word that the
// read side takes must be the one that the shadow storage holds in its slot.
module fifo_storage_model #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter int BANKS = 1,
  parameter int BANK_LOG2 = 4
) (
  input logic                  write_clock,
  input logic [BANKS-1:0]      bank_offer,
  input logic                  full,
  input logic [DEPTH_LOG2:0]   write_binary,
  input logic [WIDTH-1:0]      write_data,
  input logic                  read_clock,
  input logic                  read_valid,
  input logic                  read_ready,
  input logic [WIDTH-1:0]      read_data,
  input logic [DEPTH_LOG2:0]   read_binary,
  input logic                  read_side_reset
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  int errors = 0;
  int writes = 0;
  int wrong_slots = 0;
  int overwrites = 0;
  int wrong_words = 0;

  skewed_signal #(.WIDTH(BANKS + 1)) enables_seen (.value({bank_offer, full}));
  skewed_signal #(.WIDTH(DEPTH_LOG2 + 1)) pointer_seen (.value(write_binary));
  skewed_signal #(.WIDTH(WIDTH)) data_seen (.value(write_data));

  function automatic void report(string message);
    errors++;
    if (errors <= 10)
      $display("  error at %0.3f ns: storage: %s", $realtime / 1000.0, message);
  endfunction

  // Keep the write pointer as the last write edge set it
  realtime write_edge_at = -1.0;
  logic [DEPTH_LOG2:0] pointer_at_edge = '0;

  always @(posedge write_clock)
    write_edge_at = $realtime;

  always @(write_binary)
    if ($realtime == write_edge_at)
      pointer_at_edge = write_binary;

  // Write the shadow storage
  // A slot holds an unread word from its write until the read side takes it or is held in reset.
  logic [WIDTH-1:0] shadow [DEPTH];
  bit occupied [DEPTH];

  initial
    foreach (shadow[i]) begin
      shadow[i] = '0;
      occupied[i] = 1'b0;
    end

  always @(posedge write_clock) begin
    logic [BANKS:0] enables;
    logic [DEPTH_LOG2:0] pointer;
    logic [WIDTH-1:0] data;
    int slot, addressed;
    enables = enables_seen.sample();
    pointer = pointer_seen.sample();
    data = data_seen.sample();
    addressed = int'(pointer_at_edge[DEPTH_LOG2-1:0]);
    for (int bank = 0; bank < BANKS; bank++)
      if (enables[bank + 1] && !enables[0]) begin
        slot = (bank << BANK_LOG2) | int'(pointer[BANK_LOG2-1:0]);
        writes++;
        if (slot != addressed) begin
          wrong_slots++;
          report($sformatf("word %0d written at slot %0d, the write pointer addressed %0d", data, slot,
                           addressed));
        end
        if (occupied[slot]) begin
          overwrites++;
          report($sformatf("unread word %0d at slot %0d overwritten by word %0d", shadow[slot], slot, data));
        end
        shadow[slot] = data;
        occupied[slot] = 1'b1;
      end
  end

  // Compare each word taken with the shadow storage, then free its slot, or every slot in a reset
  always @(posedge read_clock) begin
    int slot;
    if (read_valid && read_ready) begin
      slot = int'(read_binary[DEPTH_LOG2-1:0]);
      if (shadow[slot] != read_data) begin
        wrong_words++;
        report($sformatf("read side took word %0d from slot %0d, which holds word %0d", read_data, slot,
                         shadow[slot]));
      end
      occupied[slot] = 1'b0;
    end
    if (read_side_reset)
      foreach (occupied[i])
        occupied[i] = 1'b0;
  end

endmodule

bind cdc_async_fifo fifo_storage_model #(
  .WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .BANKS(BANKS), .BANK_LOG2(BANK_LOG2)
) storage_model (
  .write_clock     (write_clock),
  .bank_offer      (bank_offer),
  .full            (full),
  .write_binary    (write_binary),
  .write_data      (write_data),
  .read_clock      (read_clock),
  .read_valid      (read_valid),
  .read_ready      (read_ready),
  .read_data       (read_data),
  .read_binary     (read_binary),
  .read_side_reset (read_side_reset)
);

module fifo_write_reset_tb #(
  parameter int DEPTH_LOG2 = 4
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int RESET_SLOW_CLOCKS = 6;
  localparam int RESET_EDGES = 4;
  localparam realtime TIME_LIMIT_PS = 1.0e11;

  // Generate the clocks
  int write_period = 16667;
  int read_period = 6667;
  logic write_clock = 1'b0;
  logic read_clock = 1'b0;

  initial begin : write_clock_source
    #1300;
    forever begin
      write_clock = 1'b1;
      #(write_period / 2);
      write_clock = 1'b0;
      #(write_period - write_period / 2);
    end
  end

  initial begin : read_clock_source
    #2100;
    forever begin
      read_clock = 1'b1;
      #(read_period / 2);
      read_clock = 1'b0;
      #(read_period - read_period / 2);
    end
  end

  function automatic int slow_period();
    return write_period > read_period ? write_period : read_period;
  endfunction

  // Reset each domain at any time, release on its clock
  logic write_request = 1'b0;
  logic read_request = 1'b0;
  logic write_reset, read_reset;

  cdc_reset_sync write_reset_sync (.clock(write_clock), .async_reset(write_request), .reset(write_reset));
  cdc_reset_sync read_reset_sync (.clock(read_clock), .async_reset(read_request), .reset(read_reset));

  // Take each domain reset through a register, as the units do
  logic write_unit_reset = 1'b1;
  logic read_unit_reset = 1'b1;

  always @(posedge write_clock)
    write_unit_reset <= write_reset;

  always @(posedge read_clock)
    read_unit_reset <= read_reset;

  // Connect the FIFO
  // A gated writer drops its offer from the edge after its reset asserts, an ungated one keeps
  // offering until the write port refuses.
  logic        offer = 1'b0;
  logic [31:0] offer_word = '0;
  bit          gated = 1'b1;
  logic        sink_ready = 1'b0;
  logic        write_valid, write_ready, write_peer_reset;
  logic        read_valid, read_ready, read_peer_reset;
  logic [31:0] read_data;

  assign write_valid = offer && !(gated && write_unit_reset);
  assign read_ready = sink_ready && !read_unit_reset;

  cdc_async_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2)) fifo (
    .write_clock, .write_reset, .write_valid, .write_ready, .write_data(offer_word), .write_peer_reset,
    .read_clock, .read_reset, .read_valid, .read_ready, .read_data, .read_peer_reset
  );

  // Count the results
  int test_errors = 0;
  int storage_before [4];
  int edge_changes_before = 0;
  int passed = 0;
  int failed = 0;
  string test_name = "start";
  string failed_names [$];

  function automatic void fail(string message);
    test_errors++;
    if (test_errors <= 10)
      $display("  error at %0.3f ns: %s", $realtime / 1000.0, message);
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    test_errors = 0;
    storage_before = '{fifo.storage_model.writes, fifo.storage_model.wrong_slots,
                       fifo.storage_model.overwrites, fifo.storage_model.wrong_words};
    edge_changes_before = fifo.edge_checks.changes_between_edges;
    $display("fifo_write_reset_tb: %s", name);
  endtask

  task automatic end_test();
    int writes, wrong_slots, overwrites, wrong_words, edge_changes;
    writes = fifo.storage_model.writes - storage_before[0];
    wrong_slots = fifo.storage_model.wrong_slots - storage_before[1];
    overwrites = fifo.storage_model.overwrites - storage_before[2];
    wrong_words = fifo.storage_model.wrong_words - storage_before[3];
    edge_changes = fifo.edge_checks.changes_between_edges - edge_changes_before;
    $display("  %0d writes to the storage, %0d off the write pointer, %0d over an unread word, %0d words read that the storage does not hold",
             writes, wrong_slots, overwrites, wrong_words);
    if (wrong_slots + overwrites + wrong_words != 0)
      fail($sformatf("%0d storage errors", wrong_slots + overwrites + wrong_words));
    if (edge_changes != 0)
      fail($sformatf("%0d port or pointer changes between clock edges", edge_changes));
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      failed_names.push_back(test_name);
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
  endtask

  // Scoreboard
  // A word accepted while either reset or write_peer_reset is high was written in the lag of the
  // reset and must never be read. One accepted before the reset may be read until the read logic
  // sees the reset and is discarded after, and one accepted after it must be read in order.
  typedef struct {
    realtime accepted_at;
    bit      lag;
    bit      after_reset;
    bit      read;
  } word_t;

  word_t words [int unsigned];
  int unsigned next_number = 1;
  int unsigned last_read = 0;
  bit reset_requested = 1'b0;
  bit read_saw_reset = 1'b0;
  int words_read = 0;
  int words_lost = 0;
  int lag_words = 0;
  int writes_at_reset = 0;

  function automatic void accept(int unsigned number);
    word_t word;
    word.accepted_at = $realtime;
    word.lag = write_reset || read_reset || write_peer_reset;
    word.after_reset = reset_requested && !word.lag;
    word.read = 1'b0;
    words[number] = word;
    if (word.lag)
      lag_words++;
  endfunction

  // Words skipped by a read must have been discarded by the reset that the read logic saw
  function automatic void check_skipped(int unsigned number);
    for (int unsigned skipped = last_read + 1; skipped < number; skipped++)
      if (words.exists(skipped) && !words[skipped].lag && !words[skipped].read) begin
        if (words[skipped].after_reset || !read_saw_reset)
          fail($sformatf("word %0d lost, word %0d read after word %0d", skipped, number, last_read));
        else
          words_lost++;
        words[skipped].read = 1'b1;
      end
  endfunction

  function automatic void take(int unsigned number, bit dropped);
    if (!words.exists(number)) begin
      fail($sformatf("word %0d read that was never written", number));
    end else if (words[number].lag) begin
      fail($sformatf("word %0d written in the lag of the write reset at %0.3f ns read", number,
                     words[number].accepted_at / 1000.0));
    end else if (words[number].read || number <= last_read) begin
      fail($sformatf("word %0d read after word %0d", number, last_read));
    end else begin
      if (dropped && words[number].after_reset)
        fail($sformatf("word %0d accepted after the reset read in a reset", number));
      if (!dropped && !words[number].after_reset && read_saw_reset)
        fail($sformatf("stale word %0d, accepted before the reset, read after the read logic saw it",
                       number));
      check_skipped(number);
      words[number].read = 1'b1;
      last_read = number;
      if (!dropped)
        words_read++;
    end
  endfunction

  // Drive the write side
  int write_percent = 0;

  always @(posedge write_clock) begin
    bit taken;
    taken = write_valid && write_ready;
    if (taken) begin
      accept(offer_word);
      if (write_reset)
        writes_at_reset++;
    end
    if (!offer || taken) begin
      if ($urandom_range(99) < write_percent) begin
        offer <= 1'b1;
        offer_word <= next_number;
        next_number++;
      end else begin
        offer <= 1'b0;
      end
    end
  end

  // The write port must refuse from the third write edge of its reset on
  int write_reset_edges = 0;

  always @(posedge write_clock) begin
    write_reset_edges = write_reset ? write_reset_edges + 1 : 0;
    if (write_reset_edges >= RESET_EDGES && write_ready)
      fail($sformatf("write_ready high %0d write edges into the write reset", write_reset_edges - 1));
  end

  // Drive the read side
  // The read logic drops a word that it takes at an edge at which it sees either reset.
  int read_percent = 0;

  always @(posedge read_clock) begin
    bit seen_reset;
    seen_reset = read_unit_reset || read_peer_reset;
    if (read_valid && read_ready)
      take(read_data, seen_reset);
    if (seen_reset && reset_requested)
      read_saw_reset = 1'b1;
    sink_ready <= $urandom_range(99) < read_percent;
  end

  // Control the trials
  task automatic wait_write_clocks(int count);
    repeat (count) @(posedge write_clock);
  endtask

  task automatic wait_slow_clocks(int count);
    if (write_period >= read_period)
      repeat (count) @(posedge write_clock);
    else
      repeat (count) @(posedge read_clock);
  endtask

  // Start the scoreboard's view of a reset
  function automatic void note_reset();
    reset_requested = 1'b1;
    read_saw_reset = 1'b0;
  endfunction

  // Stop writing, read everything and check that every word accepted after the reset arrived
  task automatic drain_and_check();
    int unsigned pending;
    write_percent = 0;
    read_percent = 100;
    wait_slow_clocks(2 * DEPTH + 12);
    foreach (words[number])
      if (words[number].after_reset && !words[number].read) begin
        fail($sformatf("word %0d accepted at %0.3f ns after the reset never read", number,
                       words[number].accepted_at / 1000.0));
        words[number].read = 1'b1;
      end
    pending = 0;
    foreach (words[number])
      if (!words[number].lag && !words[number].read)
        pending++;
    words_lost += pending;
    words.delete();
    reset_requested = 1'b0;
    read_saw_reset = 1'b0;
  endtask

  task automatic restart(int write_mhz, int read_mhz);
    wait_slow_clocks(2);
    write_request = 1'b1;
    read_request = 1'b1;
    note_reset();
    write_period = int'(1.0e6 / write_mhz);
    read_period = int'(1.0e6 / read_mhz);
    wait_slow_clocks(RESET_SLOW_CLOCKS + 2);
    #($urandom_range(1, slow_period() - 1));
    write_request = 1'b0;
    read_request = 1'b0;
    wait (!write_reset && !read_reset && !write_peer_reset && !read_peer_reset);
    wait_slow_clocks(4);
    drain_and_check();
  endtask

  // Fill the FIFO with the read side stalled, keep a write offered, and assert the write reset
  // the given time before a write edge. Hold it for the shortest reset allowed or a little more,
  // then run traffic and drain.
  task automatic trial(int offset, bit gate, bit reading, int fill);
    int accepted_before, clocks;
    gated = gate;
    read_percent = 0;
    write_percent = 100;
    accepted_before = words.size();
    clocks = 0;
    while (words.size() - accepted_before < fill && clocks < 4 * DEPTH) begin
      @(posedge write_clock);
      clocks++;
    end
    if (words.size() - accepted_before < fill)
      fail($sformatf("%0d of %0d words accepted to fill the FIFO", words.size() - accepted_before, fill));

    // Assert the reset before the second edge from here, with a word on offer at that edge
    if (reading)
      read_percent = 100;
    @(posedge write_clock);
    #(2 * write_period - offset);
    write_request = 1'b1;
    note_reset();
    wait_slow_clocks(RESET_SLOW_CLOCKS + $urandom_range(0, 2));
    #($urandom_range(1, slow_period() - 1));
    write_request = 1'b0;

    // Run traffic once the write side is out of reset
    clocks = 0;
    while (!write_ready && clocks < 40) begin
      @(posedge write_clock);
      clocks++;
    end
    if (!write_ready)
      fail("write_ready still low 40 write clocks after the write reset ended");
    write_percent = 70;
    read_percent = $urandom_range(40, 100);
    wait_write_clocks(3 * DEPTH);
    drain_and_check();
  endtask

  // Sweep the phases close before the edge finely, down to 1 ps, and the rest of the period coarsely
  function automatic void phase_list(int period, ref int phases [$]);
    phases = '{1, 2, 3, 5, 10, 20, 50, 100, 200, 300, 500, 700, 900, 1200, 2000};
    for (int step = 1; step < 8; step++)
      phases.push_back(period * step / 8);
  endfunction

  task automatic run_pair(int write_mhz, int read_mhz);
    int phases [$];
    int trials;
    begin_test($sformatf("write reset before a write edge, %0d to %0d MHz", write_mhz, read_mhz));
    restart(write_mhz, read_mhz);
    phase_list(write_period, phases);
    trials = 0;
    words_read = 0;
    words_lost = 0;
    lag_words = 0;
    writes_at_reset = 0;
    foreach (phases[i])
      for (int variant = 0; variant < 4; variant++) begin
        trial(phases[i], variant[0], variant[1], $urandom_range(1, DEPTH - 4));
        trials++;
      end
    $display("  %0d trials, %0d words read, %0d lost to the resets, %0d accepted in their lag, %0d at the write reset",
             trials, words_read, words_lost, lag_words, writes_at_reset);
    end_test();
  endtask

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT_PS);
    $display("fifo_write_reset_tb: FAIL, %s still running after %0.0f us", test_name, TIME_LIMIT_PS / 1.0e6);
    $fatal(1, "fifo_write_reset_tb: time limit");
  end

  initial begin
    $display("fifo_write_reset_tb: depth %0d, write enables, address and data taken with 1000 ps of skew", DEPTH);
    #1;
    write_request = 1'b1;
    read_request = 1'b1;
    run_pair(60, 150);
    run_pair(60, 120);
    run_pair(125, 124);
    run_pair(150, 60);

    foreach (failed_names[i])
      $display("fifo_write_reset_tb: failed %s", failed_names[i]);
    $display("fifo_write_reset_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "fifo_write_reset_tb: %0d tests failed", failed);
    $finish;
  end

endmodule
