// Register bridge domain reset phase testbench

`timescale 1ps / 1ps

module bridge_reset_phase_tb;

  localparam int HOST_HALF_PS = 4000;
  localparam int REGISTERS = 16;
  localparam int PHASE_STEPS = 48;
  localparam int FLIGHT_EDGES = 8;
  localparam int FLIGHT_PHASES = 8;
  localparam int TIMEOUT_CLOCKS = 400;
  localparam realtime SKEW_PS = 1000.0;
  localparam realtime NEVER = 1.0e18;
  localparam realtime TIME_LIMIT_PS = 5.0e9;

  // Generate the clocks
  // Each domain clock runs a little fast, so that its phase walks against the host clock.
  int domain_half_ps = 8331;
  bit domain_running = 1'b1;
  logic host_clock = 1'b0;
  logic domain_clock = 1'b0;

  initial begin : host_clock_source
    #1300;
    forever #(HOST_HALF_PS) host_clock = !host_clock;
  end

  // Stop the domain clock only while it is low, so that a lost clock leaves no short pulse
  initial begin : domain_clock_source
    forever begin
      #(domain_half_ps);
      if (!domain_running) begin
        wait (domain_running);
        #(domain_half_ps);
      end
      domain_clock = 1'b1;
      #(domain_half_ps);
      domain_clock = 1'b0;
    end
  end

  // Reset the host at power-on only, the domain at any time
  logic host_reset_request = 1'b1;
  logic domain_reset_request = 1'b1;
  logic host_reset, domain_reset;

  cdc_reset_sync host_reset_sync (
    .clock(host_clock), .async_reset(host_reset_request), .reset(host_reset)
  );
  cdc_reset_sync domain_reset_sync (
    .clock(domain_clock), .async_reset(domain_reset_request), .reset(domain_reset)
  );

  // Connect the bridge
  logic        host_level = 1'b0;
  logic        host_write = 1'b0;
  logic [15:0] host_address = '0;
  logic [31:0] host_write_data = '0;
  logic        host_request, host_done, host_error;
  logic [31:0] host_read_data;
  logic        cfg_write, cfg_read;
  logic        cfg_ack = 1'b0;
  logic [15:0] cfg_address;
  logic [31:0] cfg_write_data;
  logic [31:0] cfg_read_data = '0;

  // Drop the request in the done cycle, as the register master does
  assign host_request = host_level && !host_done;

  cdc_register_bridge #(.ADDRESS_BITS(16)) bridge (
    .host_clock, .host_reset, .host_request, .host_write, .host_address, .host_write_data,
    .host_done, .host_error, .host_read_data,
    .domain_clock, .domain_reset, .cfg_write, .cfg_read, .cfg_address, .cfg_write_data,
    .cfg_ack, .cfg_read_data
  );

  // Count the results
  int errors = 0;
  int test_errors = 0;
  int passed = 0;
  int failed = 0;
  string test_name = "start";
  string failed_names [$];
  int edge_changes_before = 0;

  function automatic void fail(string message);
    errors++;
    test_errors++;
    if (test_errors <= 10)
      $display("  error at %0.3f ns: %s", $realtime / 1000.0, message);
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    test_errors = 0;
    edge_changes_before = bridge.edge_checks.changes_between_edges;
    $display("bridge_reset_phase_tb: %s", name);
  endtask

  task automatic end_test();
    int changes;
    changes = bridge.edge_checks.changes_between_edges - edge_changes_before;
    if (changes != 0)
      fail($sformatf("%0d changes of the domain outputs between domain clock edges", changes));
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      failed_names.push_back(test_name);
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
  endtask

  // Keep the accesses of one trial
  typedef struct {
    bit          write;
    logic [3:0]  register;
    logic [31:0] data;
    realtime     started_at;
    realtime     answered_at;
    bit          error;
    logic [31:0] read_data;
  } access_t;

  access_t accesses [$];
  int next_access = 0;
  int current_access = 0;
  int answers = 0;
  int waited = 0;
  int answered_error = 0;
  int refused_in_stop = 0;

  function automatic string describe(access_t access);
    if (access.write)
      return $sformatf("write of register %0d", access.register);
    return $sformatf("read of register %0d", access.register);
  endfunction

  function automatic access_t random_access(bit write);
    access_t access;
    access.write = write;
    access.register = 4'($urandom_range(1, REGISTERS - 1));
    access.data = $urandom();
    access.started_at = NEVER;
    access.answered_at = NEVER;
    access.error = 1'b0;
    access.read_data = '0;
    return access;
  endfunction

  task automatic push(access_t access);
    accesses.push_back(access);
  endtask

  task automatic wait_answers();
    while (answers != accesses.size())
      @(posedge host_clock);
  endtask

  // Model the configuration registers, which sit on the power-on reset only
  // Every bit that changed within SKEW_PS before an edge is taken old or new at random,
  // because the routing delay differs from bit to bit.
  logic [31:0] registers [REGISTERS];
  logic [31:0] expected [REGISTERS];
  logic [31:0] may_hold [REGISTERS][$];
  logic [49:0] outputs_latest = '0;
  logic [49:0] outputs_before = '0;
  realtime outputs_changed_at = 0.0;
  int ack_countdown = -1;
  logic [31:0] ack_value = '0;
  int strobes = 0;
  int mixed_samples = 0;
  int landed = 0;

  initial
    foreach (registers[i]) begin
      registers[i] = $urandom();
      expected[i] = registers[i];
    end

  always @(cfg_write or cfg_read or cfg_address or cfg_write_data)
    if ({cfg_write, cfg_read, cfg_address, cfg_write_data} !== outputs_latest) begin
      outputs_before = outputs_latest;
      outputs_latest = {cfg_write, cfg_read, cfg_address, cfg_write_data};
      outputs_changed_at = $realtime;
    end

  function automatic bit allowed(int register, logic [31:0] value);
    if (value == expected[register])
      return 1'b1;
    for (int i = 0; i < may_hold[register].size(); i++)
      if (may_hold[register][i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_registers(string when);
    foreach (registers[r])
      if (!allowed(r, registers[r]))
        fail($sformatf("register %0d holds %h after %s, expected %h", r, registers[r], when,
                       expected[r]));
  endfunction

  // Match a strobe with an access that the host had sent and not yet answered
  function automatic void check_strobe(bit write, bit read, logic [15:0] address,
                                       logic [31:0] data, realtime issued_at);
    bit sent, late;
    string strobe;
    if (write)
      strobe = $sformatf("write strobe with address %h data %h", address, data);
    else
      strobe = $sformatf("read strobe with address %h", address);
    if (write && read)
      fail({"cfg_write and cfg_read together, ", strobe});
    sent = 1'b0;
    late = 1'b0;
    for (int i = 0; i < next_access; i++)
      if (accesses[i].write == write && 16'(accesses[i].register) == address &&
          (!write || accesses[i].data == data) && accesses[i].started_at <= issued_at) begin
        if (accesses[i].answered_at < issued_at)
          late = 1'b1;
        else
          sent = 1'b1;
      end
    if (!sent && late)
      fail($sformatf("%s issued at %0.3f ns, after its access was answered", strobe,
                     issued_at / 1000.0));
    else if (!sent)
      fail({strobe, " that the host never sent"});
  endfunction

  // Sample the bridge outputs at every domain clock edge and answer one edge later or more
  always @(posedge domain_clock) begin
    logic [49:0] sampled, mask;
    bit sampled_write, sampled_read;
    logic [15:0] sampled_address;
    logic [31:0] sampled_data;
    sampled = {cfg_write, cfg_read, cfg_address, cfg_write_data};
    if (outputs_changed_at != $realtime && $realtime - outputs_changed_at < SKEW_PS) begin
      mask = 50'({$urandom(), $urandom()});
      sampled = (sampled & mask) | (outputs_before & ~mask);
      mixed_samples++;
    end
    {sampled_write, sampled_read, sampled_address, sampled_data} = sampled;

    cfg_ack <= 1'b0;
    cfg_read_data <= $urandom();
    if (sampled_write || sampled_read) begin
      strobes++;
      check_strobe(sampled_write, sampled_read, sampled_address, sampled_data,
                   outputs_changed_at);
      if (sampled_address < 16'(REGISTERS)) begin
        ack_value = registers[sampled_address[3:0]];
        if (sampled_write)
          registers[sampled_address[3:0]] = sampled_data;
      end
      ack_countdown = $urandom_range(0, 2);
    end
    if (ack_countdown == 0) begin
      cfg_ack <= 1'b1;
      cfg_read_data <= ack_value;
    end
    if (ack_countdown >= 0)
      ack_countdown--;
  end

  // Judge each answer, where an error leaves the access's own register open
  function automatic void judge(int index);
    access_t access;
    access = accesses[index];
    if (access.error) begin
      answered_error++;
      if (access.write)
        may_hold[access.register].push_back(access.data);
    end else if (access.write) begin
      expected[access.register] = access.data;
      may_hold[access.register].delete();
    end else if (!allowed(int'(access.register), access.read_data)) begin
      fail($sformatf("%s returned %h, expected %h", describe(access), access.read_data,
                     expected[access.register]));
    end else begin
      expected[access.register] = access.read_data;
      may_hold[access.register].delete();
    end
    check_registers({"the answer to the ", describe(access)});
  endfunction

  // Drive the host side, one access at a time
  always @(posedge host_clock) begin
    if (host_level) begin
      waited++;
      if (host_done) begin
        host_level <= 1'b0;
        accesses[current_access].answered_at = $realtime - 2 * HOST_HALF_PS;
        accesses[current_access].error = host_error;
        accesses[current_access].read_data = host_read_data;
        judge(current_access);
        answers++;
      end else if (waited == TIMEOUT_CLOCKS) begin
        fail($sformatf("no answer to the %s within %0d host clocks",
                       describe(accesses[current_access]), TIMEOUT_CLOCKS));
        host_level <= 1'b0;
        accesses[current_access].answered_at = $realtime;
        accesses[current_access].error = 1'b1;
        answers++;
      end
    end else if (!host_reset && next_access < accesses.size()) begin
      current_access = next_access;
      next_access++;
      accesses[current_access].started_at = $realtime;
      waited = 0;
      host_level <= 1'b1;
      host_write <= accesses[current_access].write;
      host_address <= 16'(accesses[current_access].register);
      host_write_data <= accesses[current_access].data;
    end
  end

  task automatic wait_host_clocks(int count);
    repeat (count) @(posedge host_clock);
  endtask

  task automatic wait_domain_clocks(int count);
    repeat (count) @(posedge domain_clock);
  endtask

  // Release the domain reset at a random point after the given number of domain clocks
  task automatic release_domain_reset(int clocks);
    wait_domain_clocks(clocks);
    #($urandom_range(1, 2 * domain_half_ps - 1));
    domain_reset_request = 1'b0;
  endtask

  // Hold a reset request over at least one domain clock edge, as the image's reset sources do,
  // unless +short_resets lets it end before the first edge
  bit short_resets = 1'b0;

  function automatic int hold_clocks();
    return $urandom_range(short_resets ? 0 : 1, 4);
  endfunction

  // Assert the domain reset and read the register back at once, as the host does
  task automatic reset_and_read_back();
    access_t access;
    domain_reset_request = 1'b1;
    access = random_access(1'b0);
    access.register = accesses[0].register;
    push(access);
  endtask

  task automatic begin_trial();
    wait_answers();
    accesses.delete();
    next_access = 0;
    answers = 0;
  endtask

  // Check every register once the reset is over, then read back and write again
  task automatic end_trial(string when);
    access_t access;
    int read_back;
    read_back = int'(accesses[0].register);
    wait_answers();
    wait (!domain_reset);
    wait_domain_clocks(4);
    foreach (registers[r])
      if (registers[r] != expected[r])
        landed++;
    check_registers(when);
    foreach (registers[r]) begin
      expected[r] = registers[r];
      may_hold[r].delete();
    end

    access = random_access(1'b0);
    access.register = 4'(read_back);
    push(access);
    push(random_access(1'b1));
    wait_answers();
    for (int i = accesses.size() - 2; i < accesses.size(); i++)
      if (accesses[i].error)
        fail($sformatf("%s after %s answered with error", describe(accesses[i]), when));
  endtask

  task automatic restart(int half_ps);
    wait_answers();
    wait_domain_clocks(2);
    #(domain_half_ps / 2);
    domain_reset_request = 1'b1;
    domain_half_ps = half_ps;
    release_domain_reset(4);
    wait (!domain_reset);
    wait_host_clocks(8);
    answered_error = 0;
    refused_in_stop = 0;
    strobes = 0;
    mixed_samples = 0;
    landed = 0;
  endtask

  function automatic string clock_name(int half_ps);
    return $sformatf("domain %0.0f MHz", 0.5e6 / half_ps);
  endfunction

  // Place the reset inside the strobe cycle, in even steps and close to each edge
  task automatic test_strobe_cycle(int half_ps);
    realtime period, phases [$];
    int trials;
    begin_test({"domain reset within the strobe cycle, ", clock_name(half_ps)});
    restart(half_ps);
    period = 2.0 * half_ps;
    phases = '{1.0, 2.0, 3.0, 5.0, half_ps - 3.0, half_ps - 1.0, half_ps + 1.0, half_ps + 3.0,
               period - 5.0, period - 3.0, period - 2.0, period - 1.0};
    for (int step = 1; step < PHASE_STEPS; step++)
      phases.push_back(real'(int'(period * step / PHASE_STEPS)));
    trials = 0;
    foreach (phases[i])
      for (int kind = 0; kind < 2; kind++) begin
        begin_trial();
        push(random_access(kind == 0));
        wait (cfg_write || cfg_read);
        #(phases[i]);
        reset_and_read_back();
        release_domain_reset(hold_clocks());
        end_trial($sformatf("a reset %0.3f ns into the strobe cycle", phases[i] / 1000.0));
        trials++;
      end
    $display("  %0d trials, %0d answered with error, %0d writes answered with error took effect",
             trials, answered_error, landed);
    $display("  %0d strobes, %0d outputs sampled within %0.0f ps of a change", strobes,
             mixed_samples, SKEW_PS);
    end_test();
  endtask

  // Place the reset over the whole flight of an access, counted from its first host clock
  task automatic test_flight(int half_ps);
    realtime period, phase;
    int trials;
    begin_test({"domain reset over the flight of an access, ", clock_name(half_ps)});
    restart(half_ps);
    period = 2.0 * half_ps;
    trials = 0;
    for (int edges = 0; edges < FLIGHT_EDGES; edges++)
      for (int step = 0; step < FLIGHT_PHASES; step++) begin
        phase = 1.0 + period * step / FLIGHT_PHASES + $urandom_range(0, 1000);
        begin_trial();
        push(random_access(step % 4 != 3));
        wait (host_request);
        @(posedge host_clock);
        wait_domain_clocks(edges);
        #(phase);
        reset_and_read_back();
        release_domain_reset(hold_clocks());
        end_trial($sformatf("a reset %0d domain clocks and %0.3f ns into an access", edges,
                            phase / 1000.0));
        trials++;
      end
    $display("  %0d trials, %0d answered with error, %0d writes answered with error took effect",
             trials, answered_error, landed);
    end_test();
  endtask

  // Stop the domain clock around the reset, try again while it is stopped, and start one
  // more access around the restart
  task automatic test_lost_clock(int half_ps);
    realtime period, phase;
    int trials, extra;
    begin_test({"domain clock lost during a reset, ", clock_name(half_ps)});
    restart(half_ps);
    period = 2.0 * half_ps;
    trials = 0;
    for (int edges = -1; edges < 3; edges++)
      for (int stop_edges = -1; stop_edges < 3; stop_edges++)
        for (int release_first = 0; release_first < 2; release_first++) begin
          phase = 1.0 + $urandom_range(0, int'(period) - 2);
          begin_trial();
          push(random_access($urandom_range(0, 2) != 0));

          // Start from the strobe, or from the first host clock of the access
          if (edges < 0) begin
            wait (cfg_write || cfg_read);
          end else begin
            wait (host_request);
            @(posedge host_clock);
            wait_domain_clocks(edges);
          end
          #(phase);

          // Stop the clock, before or after the reset
          if (stop_edges < 0) begin
            domain_running = 1'b0;
            #(period + 100000.0);
            domain_reset_request = 1'b1;
          end else begin
            domain_reset_request = 1'b1;
            wait_domain_clocks(stop_edges);
            domain_running = 1'b0;
          end
          wait_answers();

          // Try again while the clock is stopped
          extra = $urandom_range(1, 3);
          repeat (extra)
            push(random_access($urandom_range(0, 2) != 0));
          wait_answers();
          for (int i = accesses.size() - extra; i < accesses.size(); i++)
            if (!accesses[i].error)
              fail($sformatf("%s answered without error while the domain clock is stopped",
                             describe(accesses[i])));
            else
              refused_in_stop++;

          // Restart with an access waiting or about to start
          if (release_first != 0)
            domain_reset_request = 1'b0;
          push(random_access($urandom_range(0, 1) == 1));
          wait_host_clocks($urandom_range(0, 6));
          #($urandom_range(1, 2 * HOST_HALF_PS - 1));
          domain_running = 1'b1;
          if (release_first == 0)
            release_domain_reset($urandom_range(1, 4));
          if (stop_edges < 0)
            end_trial("a clock stopped before the reset");
          else
            end_trial($sformatf("a clock stopped %0d domain clocks after the reset", stop_edges));
          trials++;
        end
    $display("  %0d trials, %0d answered with error, %0d of them refused with the clock stopped",
             trials, answered_error, refused_in_stop);
    $display("  %0d writes answered with error took effect, %0d strobes", landed, strobes);
    end_test();
  endtask

  task automatic run_clock(int half_ps);
    test_strobe_cycle(half_ps);
    test_flight(half_ps);
    test_lost_clock(half_ps);
  endtask

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT_PS);
    $display("bridge_reset_phase_tb: FAIL, %s still running after %0.0f us", test_name,
             TIME_LIMIT_PS / 1.0e6);
    $fatal(1, "bridge_reset_phase_tb: time limit");
  end

  initial begin
    short_resets = $test$plusargs("short_resets");
    $display("bridge_reset_phase_tb: host 125 MHz, outputs sampled with %0.0f ps of skew",
             SKEW_PS);
    if (short_resets)
      $display("bridge_reset_phase_tb: reset requests can end before the next domain clock edge");
    wait_host_clocks(4);
    #(HOST_HALF_PS / 2);
    host_reset_request = 1'b0;
    wait_host_clocks(4);

    run_clock(24997);
    run_clock(8331);
    run_clock(6249);

    foreach (failed_names[i])
      $display("bridge_reset_phase_tb: failed %s", failed_names[i]);
    $display("bridge_reset_phase_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "bridge_reset_phase_tb: %0d tests failed", failed);
    $finish;
  end

endmodule
