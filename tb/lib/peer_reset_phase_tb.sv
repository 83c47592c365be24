// Crossing primitives around the other side's reset

`timescale 1ps / 1ps

/* verilator lint_off DECLFILENAME */

// A port as the logic behind it samples it
// Every bit that changed within SKEW_PS before the edge is taken old or new at random, because the
// routing delay differs from bit to bit.
module skewed_port #(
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

module peer_reset_phase_tb;

  localparam int FIFO_WIDTH = 64;
  localparam int HELD_WIDTH = 48;
  localparam int FIFO_DEPTH_LOG2 = 4;
  localparam int COARSE_STEPS = 24;
  localparam int TRAFFIC_CLOCKS = 40;
  localparam int DRAIN_CLOCKS = 48;
  localparam int TIMED_PULSES = 300;
  localparam realtime TIME_LIMIT_PS = 1.0e11;

  // Numbers of the crossing reset rules
  localparam int PEER_RESET_CLOCKS = 3;
  localparam int PULSE_SPACING_CLOCKS = 2;
  localparam int PULSE_FIRST_CLOCK = 4;
  localparam int PULSE_LAST_CLOCK = 5;
  localparam int HELD_SPACING_CLOCKS = 7;
  localparam int HELD_SAMPLED_BY = 6;

  localparam int FIFO = 0;
  localparam int HELD = 1;
  localparam int PULSE = 2;

  // Generate the clocks
  // Side a is the FIFO's write side and the source of the held register and the pulse, side b the
  // read side and the target.
  int a_period = 16667;
  int b_period = 8333;
  logic a_clock = 1'b0;
  logic b_clock = 1'b0;

  initial begin : a_clock_source
    #1700;
    forever begin
      a_clock = 1'b1;
      #(a_period / 2);
      a_clock = 1'b0;
      #(a_period - a_period / 2);
    end
  end

  initial begin : b_clock_source
    #2900;
    forever begin
      b_clock = 1'b1;
      #(b_period / 2);
      b_clock = 1'b0;
      #(b_period - b_period / 2);
    end
  end

  function automatic int slow_period();
    return a_period > b_period ? a_period : b_period;
  endfunction

  // Reset each domain at any time, release on its clock
  logic a_request = 1'b1;
  logic b_request = 1'b1;
  logic a_reset, b_reset;

  cdc_reset_sync a_reset_sync (.clock(a_clock), .async_reset(a_request), .reset(a_reset));
  cdc_reset_sync b_reset_sync (.clock(b_clock), .async_reset(b_request), .reset(b_reset));

  // Connect the FIFO
  logic                  fifo_offer = 1'b0;
  logic [FIFO_WIDTH-1:0] fifo_word = '0;
  logic                  sink_ready = 1'b0;
  logic                  write_valid, write_ready, write_peer_reset;
  logic                  read_valid, read_ready, read_peer_reset;
  logic [FIFO_WIDTH-1:0] read_data;

  // Gate each handshake with its domain reset, as the units around the FIFO do
  assign write_valid = fifo_offer && !a_reset;
  assign read_ready = sink_ready && !b_reset;

  cdc_async_fifo #(.WIDTH(FIFO_WIDTH), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) fifo (
    .write_clock(a_clock), .write_reset(a_reset), .write_valid, .write_ready,
    .write_data(fifo_word), .write_peer_reset,
    .read_clock(b_clock), .read_reset(b_reset), .read_valid, .read_ready, .read_data,
    .read_peer_reset
  );

  // Connect the held register and the pulse
  logic                  held_offer = 1'b0;
  logic [HELD_WIDTH-1:0] held_value = '0;
  logic                  held_write, held_ready, held_update;
  logic [HELD_WIDTH-1:0] held_target_value;
  logic                  pulse_offer = 1'b0;
  logic                  pulse_source, pulse_ready, pulse_target;

  assign held_write = held_offer && !a_reset;
  assign pulse_source = pulse_offer && !a_reset;

  cdc_held_register #(.WIDTH(HELD_WIDTH)) held (
    .source_clock(a_clock), .source_reset(a_reset), .source_write(held_write),
    .source_value(held_value), .source_ready(held_ready),
    .target_clock(b_clock), .target_reset(b_reset), .target_update(held_update),
    .target_value(held_target_value)
  );

  cdc_pulse pulse (
    .source_clock(a_clock), .source_reset(a_reset), .source_pulse(pulse_source), .source_ready(pulse_ready),
    .target_clock(b_clock), .target_reset(b_reset), .target_pulse(pulse_target)
  );

  // Sample every port as the logic behind it does
  skewed_port #(.WIDTH(1)) write_ready_seen (.value(write_ready));
  skewed_port #(.WIDTH(FIFO_WIDTH + 1)) read_seen (.value({read_valid, read_data}));
  skewed_port #(.WIDTH(1)) held_ready_seen (.value(held_ready));
  skewed_port #(.WIDTH(HELD_WIDTH + 1)) update_seen (.value({held_update, held_target_value}));
  skewed_port #(.WIDTH(1)) pulse_ready_seen (.value(pulse_ready));
  skewed_port #(.WIDTH(1)) pulse_target_seen (.value(pulse_target));

  // Count the results of each device
  string device_names [3] = '{"fifo", "held register", "pulse"};
  int test_errors [3] = '{0, 0, 0};
  int edge_changes_before [3] = '{0, 0, 0};
  int passed = 0;
  int failed = 0;
  string test_name = "start";
  string failed_names [$];

  function automatic int edge_changes(int device);
    if (device == FIFO)
      return fifo.edge_checks.changes_between_edges;
    if (device == HELD)
      return held.edge_checks.changes_between_edges;
    return pulse.edge_checks.changes_between_edges;
  endfunction

  function automatic void fail(int device, string message);
    test_errors[device]++;
    if (test_errors[device] <= 8)
      $display("  error at %0.3f ns: %s: %s", $realtime / 1000.0, device_names[device],
               message);
  endfunction

  function automatic string choose(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    foreach (test_errors[i]) begin
      test_errors[i] = 0;
      edge_changes_before[i] = edge_changes(i);
    end
    $display("peer_reset_phase_tb: %s", name);
  endtask

  task automatic end_test();
    int changes;
    foreach (test_errors[i]) begin
      changes = edge_changes(i) - edge_changes_before[i];
      if (changes != 0)
        fail(i, $sformatf("%0d port changes between clock edges", changes));
      if (test_errors[i] == 0) begin
        passed++;
        $display("PASS %s, %s", device_names[i], test_name);
      end else begin
        failed++;
        failed_names.push_back({device_names[i], ", ", test_name});
        $display("FAIL %s, %s (%0d errors)", device_names[i], test_name, test_errors[i]);
      end
    end
  endtask

  // Keep the reset requests and what each side saw of them
  // A reset event starts with the first request of a trial. The FIFO discards every word that its
  // write side accepted before it saw the event, from the edge at which its read side sees it.
  typedef struct {
    realtime write_seen;
    realtime read_seen;
  } reset_event_t;

  realtime reset_requests [$];
  realtime target_requests [$];
  reset_event_t reset_events [$];
  bit event_open = 1'b0;
  logic write_busy, read_busy;

  assign write_busy = a_reset || write_peer_reset;
  assign read_busy = b_reset || read_peer_reset;

  always @(posedge write_busy)
    if (event_open && reset_events[$].write_seen < 0.0)
      reset_events[$].write_seen = $realtime;

  always @(posedge read_busy)
    if (event_open && reset_events[$].read_seen < 0.0)
      reset_events[$].read_seen = $realtime;

  // A write near a reset request can be lost, any other must arrive
  function automatic bit near_request(ref realtime requests [$], input realtime written_at,
                                      input realtime earlier, input realtime later);
    foreach (requests[i])
      if (requests[i] >= written_at - earlier && requests[i] <= written_at + later)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit near_reset(realtime written_at, realtime earlier, realtime later);
    return near_request(reset_requests, written_at, earlier, later);
  endfunction

  // Number the words, with a checksum that a mix of two words fails
  function automatic logic [31:0] checksum(logic [31:0] number);
    return (number * 32'h9E37_79B1) ^ 32'h5A5A_C3C3;
  endfunction

  // Scoreboard of the FIFO
  // A word accepted after either reset asserted, while the write port is still live, is written in
  // the lag of that reset and must never be read.
  typedef struct {
    realtime accepted_at;
    bit      delivered;
    bit      lag;
  } word_t;

  word_t fifo_words [int unsigned];
  int unsigned fifo_trial_words [$];
  int unsigned fifo_next_number = 1;
  int unsigned fifo_last_delivered = 0;
  bit fifo_traffic = 1'b0;
  int fifo_write_percent = 70;
  int fifo_read_percent = 70;
  int fifo_delivered = 0;
  int fifo_lost = 0;

  always @(posedge a_clock) begin
    bit seen_taken, taken;
    int unsigned number;
    word_t word;
    seen_taken = fifo_offer && !a_reset && write_ready_seen.sample() == 1'b1;
    taken = write_valid && write_ready;
    if (taken) begin
      number = fifo_word[63:32];
      if (fifo_words.exists(number))
        fail(FIFO, $sformatf("word %0d accepted twice", number));
      word.accepted_at = $realtime;
      word.delivered = 1'b0;
      word.lag = a_reset || b_reset || write_peer_reset;
      fifo_words[number] = word;
      fifo_trial_words.push_back(number);
    end
    if (seen_taken != taken)
      fail(FIFO, {"write logic saw the word ", choose(seen_taken, "taken", "refused"), ", the FIFO ",
                  choose(taken, "took it", "refused it")});

    // Hold each word until the write logic sees it taken
    if (a_reset) begin
      fifo_offer <= 1'b0;
    end else if (!fifo_offer || seen_taken) begin
      if (fifo_traffic && $urandom_range(99) < fifo_write_percent) begin
        fifo_offer <= 1'b1;
        fifo_word <= {fifo_next_number, checksum(fifo_next_number)};
        fifo_next_number++;
      end else begin
        fifo_offer <= 1'b0;
      end
    end
  end

  // A word read after the read side saw a reset that the write side saw after accepting it is stale
  function automatic bit stale(realtime accepted_at);
    for (int i = reset_events.size() - 1; i >= 0; i--) begin
      if (reset_events[i].write_seen >= 0.0 && reset_events[i].write_seen < accepted_at)
        return 1'b0;
      if (reset_events[i].write_seen >= accepted_at && reset_events[i].read_seen >= 0.0 &&
          $realtime > reset_events[i].read_seen)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The read logic drops a word that it takes at the edge at which it first sees read_peer_reset
  function automatic void fifo_deliver(logic [FIFO_WIDTH-1:0] word, bit dropped);
    int unsigned number;
    number = word[63:32];
    if (word[31:0] != checksum(number)) begin
      fail(FIFO, $sformatf("torn word %h read", word));
    end else if (!fifo_words.exists(number)) begin
      fail(FIFO, $sformatf("word %0d read that was never accepted", number));
    end else if (fifo_words[number].delivered) begin
      fail(FIFO, $sformatf("word %0d read twice", number));
    end else if (fifo_words[number].lag) begin
      fail(FIFO, $sformatf("word %0d accepted at %0.3f ns in the lag of a reset read", number,
                           fifo_words[number].accepted_at / 1000.0));
    end else if (!dropped) begin
      if (number < fifo_last_delivered)
        fail(FIFO, $sformatf("word %0d read after word %0d", number, fifo_last_delivered));
      if (stale(fifo_words[number].accepted_at))
        fail(FIFO, $sformatf("stale word %0d, accepted at %0.3f ns before a reset, read after it",
                             number, fifo_words[number].accepted_at / 1000.0));
      fifo_words[number].delivered = 1'b1;
      fifo_last_delivered = number;
      fifo_delivered++;
    end
  endfunction

  always @(posedge b_clock) begin
    logic [FIFO_WIDTH:0] seen;
    bit seen_taken, taken;
    seen = read_seen.sample();
    seen_taken = !b_reset && seen[FIFO_WIDTH] && sink_ready;
    taken = read_valid && read_ready;
    if (seen_taken)
      fifo_deliver(seen[FIFO_WIDTH-1:0], read_peer_reset);
    if (seen_taken != taken)
      fail(FIFO, {"read logic saw a word ", choose(seen_taken, "taken", "not taken"), ", the FIFO ",
                  choose(taken, "gave one", "gave none")});
    sink_ready <= $urandom_range(99) < fifo_read_percent;
  end

  // Every word accepted from three write clocks after the last reset request on is read, because the
  // write side sees the read side's reset within three of its clocks
  function automatic void fifo_check_trial();
    foreach (fifo_trial_words[i]) begin
      int unsigned number;
      number = fifo_trial_words[i];
      if (fifo_words[number].delivered)
        continue;
      if (near_reset(fifo_words[number].accepted_at, PEER_RESET_CLOCKS * a_period, 1.0e18))
        fifo_lost++;
      else
        fail(FIFO, $sformatf("word %0d accepted at %0.3f ns never read", number,
                             fifo_words[number].accepted_at / 1000.0));
    end
    fifo_trial_words.delete();
  endfunction

  // Count the target edges, so that each write and pulse knows how many came before it
  int target_edges = 0;
  realtime target_edge_at = -1.0;

  function automatic int target_edges_before();
    return target_edge_at == $realtime ? target_edges - 1 : target_edges;
  endfunction

  // Scoreboard of the held register
  // Writes are spaced as the rules require, also those offered while source_ready is low. Only the
  // target's own reset can lose a write that the source took.
  typedef struct {
    realtime written_at;
    int      target_edges;
    bit      delivered;
  } held_write_t;

  held_write_t held_writes [int unsigned];
  int unsigned held_trial_writes [$];
  int unsigned held_next_number = 1;
  int unsigned held_last_delivered = 0;
  int held_next_timed = 0;
  bit held_traffic = 1'b0;
  realtime held_next_allowed = 0.0;
  int held_updates = 0;
  int held_lost = 0;
  int held_dropped = 0;
  int held_latest = 0;

  function automatic logic [HELD_WIDTH-1:0] held_pattern(int unsigned number);
    logic [31:0] sum;
    sum = checksum(number);
    return {number, sum[15:0]};
  endfunction

  always @(posedge a_clock) begin
    bit seen_taken, taken;
    int unsigned number;
    held_write_t write;
    seen_taken = held_write && held_ready_seen.sample() == 1'b1;
    taken = held_write && held_ready;
    if (seen_taken) begin
      number = held_value[47:16];
      write.written_at = $realtime;
      write.target_edges = target_edges_before();
      write.delivered = 1'b0;
      held_writes[number] = write;
      held_trial_writes.push_back(number);
    end else if (held_write) begin
      held_dropped++;
    end
    if (seen_taken != taken)
      fail(HELD, {"source logic saw the write ", choose(seen_taken, "taken", "refused"), ", the register ",
                  choose(taken, "took it", "refused it")});

    held_offer <= 1'b0;
    if (!a_reset && held_traffic && $realtime >= held_next_allowed && $urandom_range(3) == 0) begin
      held_offer <= 1'b1;
      held_value <= held_pattern(held_next_number);
      held_next_number++;
      held_next_allowed = $realtime + real'(b_period) * $urandom_range(HELD_SPACING_CLOCKS,
                                                                       HELD_SPACING_CLOCKS + 4);
    end
  end

  function automatic void sample_update(bit timing);
    logic [HELD_WIDTH:0] seen;
    logic [HELD_WIDTH-1:0] value;
    int unsigned number;
    int latency;
    seen = update_seen.sample();
    value = seen[HELD_WIDTH-1:0];
    number = value[47:16];
    if (!b_reset && seen[HELD_WIDTH]) begin
      held_updates++;
      if (value == '0)
        fail(HELD, "update carrying the reset value with no write");
      else if (value != held_pattern(number))
        fail(HELD, $sformatf("update carrying a torn value %h", value));
      else if (!held_writes.exists(number))
        fail(HELD, $sformatf("update carrying %h, which no taken write gave", value));
      else if (held_writes[number].delivered)
        fail(HELD, $sformatf("second update for the write of %h", value));
      else begin
        if (number < held_last_delivered)
          fail(HELD, $sformatf("update for write %0d after the one for write %0d", number,
                               held_last_delivered));
        held_writes[number].delivered = 1'b1;
        held_last_delivered = number;
        latency = target_edges - 1 - held_writes[number].target_edges;
        if (latency > held_latest)
          held_latest = latency;
        if (timing && latency > HELD_SAMPLED_BY)
          fail(HELD, $sformatf("write %0d sampled %0d target clocks after it", number, latency));
      end
    end

    // Report a write that is overdue while no reset is applied
    if (timing) begin
      while (held_next_timed < held_trial_writes.size() &&
             held_writes[held_trial_writes[held_next_timed]].delivered)
        held_next_timed++;
      if (held_next_timed < held_trial_writes.size()) begin
        number = held_trial_writes[held_next_timed];
        if (target_edges - 1 - held_writes[number].target_edges > HELD_SAMPLED_BY + 1) begin
          fail(HELD, $sformatf("write %0d at %0.3f ns gave no update in %0d target clocks", number,
                               held_writes[number].written_at / 1000.0, HELD_SAMPLED_BY));
          held_next_timed++;
        end
      end
    end
  endfunction

  function automatic void held_check_trial();
    foreach (held_trial_writes[i]) begin
      int unsigned number;
      number = held_trial_writes[i];
      if (held_writes[number].delivered)
        continue;
      if (near_request(target_requests, held_writes[number].written_at, PEER_RESET_CLOCKS * a_period,
                       (HELD_SAMPLED_BY + 2) * b_period))
        held_lost++;
      else
        fail(HELD, $sformatf("write %0d at %0.3f ns gave no update", number,
                             held_writes[number].written_at / 1000.0));
    end
    held_trial_writes.delete();
    held_next_timed = 0;
  endfunction

  // Scoreboard of the pulse
  // Each source pulse is kept with the number of target edges before it, and a target pulse must
  // have a source pulse at least PULSE_FIRST_CLOCK target edges before its rise.
  typedef struct {
    realtime sent_at;
    int      target_edges;
  } sent_pulse_t;

  sent_pulse_t pulses_sent [$];
  int pulse_arrivals = 0;
  int pulse_eligible = 0;
  int pulse_next_timed = 0;
  bit pulse_traffic = 1'b0;
  int pulse_max_spacing = 6;
  realtime pulse_next_allowed = 0.0;
  int pulses_total = 0;
  int arrivals_total = 0;
  int pulse_lost = 0;
  int pulse_latency [PULSE_LAST_CLOCK + 1];

  always @(posedge a_clock) begin
    bit seen_taken, taken;
    sent_pulse_t sent;
    seen_taken = pulse_source && pulse_ready_seen.sample() == 1'b1;
    taken = pulse_source && pulse_ready;
    if (seen_taken) begin
      sent.sent_at = $realtime;
      sent.target_edges = target_edges_before();
      pulses_sent.push_back(sent);
      pulses_total++;
    end
    if (seen_taken != taken)
      fail(PULSE, {"source logic saw the pulse ", choose(seen_taken, "taken", "refused"), ", the crossing ",
                   choose(taken, "took it", "refused it")});

    pulse_offer <= 1'b0;
    if (!a_reset && pulse_traffic && $realtime >= pulse_next_allowed && $urandom_range(1) == 0) begin
      pulse_offer <= 1'b1;
      pulse_next_allowed = $realtime + real'(b_period) * $urandom_range(PULSE_SPACING_CLOCKS,
                                                                        pulse_max_spacing);
    end
  end

  function automatic void sample_pulse(bit timing);
    int latency;
    if (!b_reset && pulse_target_seen.sample() == 1'b1) begin
      pulse_arrivals++;
      arrivals_total++;
      while (pulse_eligible < pulses_sent.size() &&
             pulses_sent[pulse_eligible].target_edges + PULSE_FIRST_CLOCK <= target_edges - 1)
        pulse_eligible++;
      if (pulse_arrivals > pulse_eligible)
        fail(PULSE, $sformatf("target pulse without a source pulse %0d or more target clocks before it, %0d for %0d",
                              PULSE_FIRST_CLOCK, pulse_arrivals, pulse_eligible));
      if (arrivals_total > pulses_total)
        fail(PULSE, $sformatf("%0d target pulses for %0d source pulses", arrivals_total, pulses_total));

      // Time each pulse while no reset is applied
      if (timing && pulse_next_timed < pulses_sent.size()) begin
        latency = target_edges - 1 - pulses_sent[pulse_next_timed].target_edges;
        if (latency < PULSE_FIRST_CLOCK || latency > PULSE_LAST_CLOCK)
          fail(PULSE, $sformatf("source pulse at %0.3f ns reached target_pulse %0d target clocks after it",
                                pulses_sent[pulse_next_timed].sent_at / 1000.0, latency));
        else
          pulse_latency[latency]++;
        pulse_next_timed++;
      end
    end else if (timing && pulse_next_timed < pulses_sent.size() &&
                 target_edges - 1 - pulses_sent[pulse_next_timed].target_edges > PULSE_LAST_CLOCK) begin
      fail(PULSE, $sformatf("source pulse at %0.3f ns missed",
                            pulses_sent[pulse_next_timed].sent_at / 1000.0));
      pulse_next_timed++;
    end
  endfunction

  function automatic void pulse_check_trial();
    int certain;
    certain = 0;
    foreach (pulses_sent[i])
      if (!near_reset(pulses_sent[i].sent_at, PEER_RESET_CLOCKS * a_period,
                      (PULSE_LAST_CLOCK + 2) * b_period))
        certain++;
    if (pulse_arrivals < certain)
      fail(PULSE, $sformatf("%0d target pulses for %0d source pulses sent away from the reset, which must all arrive",
                            pulse_arrivals, certain));
    pulse_lost += pulses_sent.size() - pulse_arrivals;
    pulses_sent.delete();
    pulse_arrivals = 0;
    pulse_eligible = 0;
    pulse_next_timed = 0;
  endfunction

  // Sample both target ports at every target edge
  bit timing = 1'b0;

  always @(posedge b_clock) begin
    target_edges++;
    target_edge_at = $realtime;
    sample_update(timing);
    sample_pulse(timing);
  end

  // Control the traffic and the trials
  task automatic wait_slow_clocks(int count);
    if (a_period >= b_period)
      repeat (count) @(posedge a_clock);
    else
      repeat (count) @(posedge b_clock);
  endtask

  task automatic wait_clear();
    wait (!a_reset && !b_reset && !write_peer_reset && !read_peer_reset && held_ready && pulse_ready);
    wait_slow_clocks(4);
  endtask

  task automatic traffic(bit on);
    fifo_traffic = on;
    held_traffic = on;
    pulse_traffic = on;
    fifo_read_percent = on ? $urandom_range(30, 100) : 100;
  endtask

  // Stop the traffic, let everything arrive and check the trial
  task automatic drain_and_check();
    traffic(1'b0);
    wait_slow_clocks(DRAIN_CLOCKS);
    fifo_check_trial();
    held_check_trial();
    pulse_check_trial();
    reset_requests.delete();
    target_requests.delete();
    event_open = 1'b0;
  endtask

  task automatic request_reset(bit side_b);
    if (!event_open) begin
      reset_events.push_back('{-1.0, -1.0});
      event_open = 1'b1;
    end
    reset_requests.push_back($realtime);
    if (side_b)
      target_requests.push_back($realtime);
    if (side_b)
      b_request = 1'b1;
    else
      a_request = 1'b1;
  endtask

  // Assert the reset of one side or both at the given phase of the observing side's clock,
  // hold the request for the given number of clocks of the slower side and release it between edges
  task automatic trial(int sides, bit observe_b, int offset, int clocks);
    traffic(1'b1);
    wait_slow_clocks($urandom_range(8, 16));
    if (observe_b)
      @(posedge b_clock);
    else
      @(posedge a_clock);
    if (offset != 0)
      #(offset);
    if (sides == 3) begin
      request_reset(!observe_b);
      #($urandom_range(1, 2 * slow_period()));
      request_reset(observe_b);
    end else begin
      request_reset(sides == 2);
    end
    wait_slow_clocks(clocks);
    #($urandom_range(1, slow_period() - 1));
    a_request = 1'b0;
    b_request = 1'b0;
    wait_clear();
    wait_slow_clocks(TRAFFIC_CLOCKS);
    drain_and_check();
  endtask

  // Sweep a whole cycle in even steps, and within a picosecond or two of either edge
  function automatic void phase_list(int period, ref int phases [$]);
    phases = '{0, 1, 2, period / 2 - 1, period / 2, period / 2 + 1, period - 2, period - 1};
    for (int step = 1; step < COARSE_STEPS; step++)
      phases.push_back(period * step / COARSE_STEPS);
  endfunction

  // Hold every request for at least six clocks of the slower side, the shortest reset allowed, with
  // the second of two overlapping requests up to two clocks shorter than the first
  int reset_clocks [7] = '{7, 8, 9, 10, 13, 16, 20};

  task automatic test_phases(string pair, int sides, bit observe_b);
    int phases [$];
    int trials;
    string reset_name, clock_name;
    if (sides == 1)
      reset_name = "write and source reset";
    else if (sides == 2)
      reset_name = "read and target reset";
    else
      reset_name = "both resets";
    clock_name = observe_b ? "read and target" : "write and source";
    begin_test($sformatf("%s at %s clock phases, %s", reset_name, clock_name, pair));
    phase_list(observe_b ? b_period : a_period, phases);
    trials = 0;
    fifo_delivered = 0;
    fifo_lost = 0;
    held_updates = 0;
    held_lost = 0;
    held_dropped = 0;
    pulse_lost = 0;
    foreach (phases[i])
      foreach (reset_clocks[length]) begin
        trial(sides, observe_b, phases[i], reset_clocks[length]);
        trials++;
      end
    $display("  %0d trials, %0d words read and %0d lost to resets, %0d updates, %0d writes lost and %0d refused, %0d pulses lost",
             trials, fifo_delivered, fifo_lost, held_updates, held_lost, held_dropped, pulse_lost);
    end_test();
  endtask

  // Time every pulse and update with no reset, the pulses at the shortest spacing and a little above
  task automatic test_timing(string pair);
    begin_test({"timing without resets, ", pair});
    foreach (pulse_latency[i])
      pulse_latency[i] = 0;
    held_latest = 0;
    timing = 1'b1;
    pulse_max_spacing = PULSE_SPACING_CLOCKS + 1;
    fifo_delivered = 0;
    held_updates = 0;
    traffic(1'b1);
    while (pulses_sent.size() < TIMED_PULSES)
      wait_slow_clocks(1);
    drain_and_check();
    timing = 1'b0;
    pulse_max_spacing = 6;
    $display("  %0d words, %0d updates sampled up to %0d target clocks after the write, pulses at %0d and %0d target clocks: %0d, %0d",
             fifo_delivered, held_updates, held_latest, PULSE_FIRST_CLOCK, PULSE_LAST_CLOCK,
             pulse_latency[PULSE_FIRST_CLOCK], pulse_latency[PULSE_LAST_CLOCK]);
    end_test();
  endtask

  task automatic restart(int a_mhz, int b_mhz);
    a_request = 1'b1;
    b_request = 1'b1;
    wait_slow_clocks(4);
    a_period = int'(1.0e6 / a_mhz);
    b_period = int'(1.0e6 / b_mhz);
    wait_slow_clocks(4);
    a_request = 1'b0;
    b_request = 1'b0;
    wait_clear();
    reset_requests.delete();
    target_requests.delete();
    event_open = 1'b0;
  endtask

  task automatic run_pair(int a_mhz, int b_mhz);
    string pair;
    pair = $sformatf("%0d to %0d MHz", a_mhz, b_mhz);
    restart(a_mhz, b_mhz);
    test_timing(pair);
    test_phases(pair, 2, 1'b0);
    test_phases(pair, 1, 1'b1);
    test_phases(pair, 3, 1'b0);
    test_phases(pair, 3, 1'b1);
  endtask

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT_PS);
    $display("peer_reset_phase_tb: FAIL, %s still running after %0.0f us", test_name,
             TIME_LIMIT_PS / 1.0e6);
    $fatal(1, "peer_reset_phase_tb: time limit");
  end

  int short_clocks;

  initial begin
    $display("peer_reset_phase_tb: FIFO depth %0d, ports sampled with 1000 ps of skew",
             1 << FIFO_DEPTH_LOG2);

    // Apply one write and source reset shorter than the rules allow, which the bound checks must refuse
    if ($value$plusargs("short_reset=%d", short_clocks)) begin
      restart(60, 120);
      $display("peer_reset_phase_tb: write and source reset requested for %0d clocks of the slower side",
               short_clocks);
      trial(1, 1'b1, 0, short_clocks);
      $display("peer_reset_phase_tb: short reset applied and not refused");
      $finish;
    end

    run_pair(60, 120);
    run_pair(120, 60);
    run_pair(150, 120);
    run_pair(120, 150);
    run_pair(125, 120);
    run_pair(120, 125);
    run_pair(150, 60);
    run_pair(60, 150);

    foreach (failed_names[i])
      $display("peer_reset_phase_tb: failed %s", failed_names[i]);
    $display("peer_reset_phase_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "peer_reset_phase_tb: %0d tests failed", failed);
    $finish;
  end

endmodule
