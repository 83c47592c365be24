// Crossing ports around resets

`timescale 1ps/1ps

/* verilator lint_off DECLFILENAME */

// One async FIFO as an instance of the design uses it
module crossing_fifo_port #(
  parameter string NAME = "fifo",
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter int WRITE_HALF_PS = 8333,
  parameter int READ_HALF_PS = 4167,
  parameter int unsigned SEED = 1
) (
  output int errors,
  output int checks,
  output bit done
);

  initial begin
    errors = 0;
    checks = 0;
    done = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 10) $display("%0t ps %s: ERROR %s", $time, NAME, text);
  endfunction

  // Clocks and domain resets
  logic write_clock = 1'b0;
  logic read_clock = 1'b0;
  logic write_request = 1'b0;
  logic read_request = 1'b0;
  logic write_reset, read_reset;

  always #(WRITE_HALF_PS) write_clock = !write_clock;
  always #(READ_HALF_PS) read_clock = !read_clock;

  cdc_reset_sync write_domain (.clock(write_clock), .async_reset(write_request), .reset(write_reset));
  cdc_reset_sync read_domain (.clock(read_clock), .async_reset(read_request), .reset(read_reset));

  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic             write_peer_reset;
  logic             read_valid;
  logic             read_ready = 1'b0;
  logic [WIDTH-1:0] read_data;
  logic             read_peer_reset;

  cdc_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) fifo (
    .write_clock, .write_reset, .write_valid, .write_ready, .write_data, .write_peer_reset,
    .read_clock, .read_reset, .read_valid, .read_ready, .read_data, .read_peer_reset
  );

  // Track what was accepted
  // A word accepted before a reset may be discarded by it, a later one must arrive exactly once. A
  // word accepted after either reset asserted, in the clocks before the write port drops, is left
  // out, so it fails as never written if it arrives.
  logic [WIDTH-1:0] accepted [$];
  int accepted_epoch [$];
  int epoch = 0;
  int next_word = 1;
  int first_cycle_words [$];
  int first_cycle_delivered = 0;
  int lag_words = 0;
  int write_percent = 70;
  int read_percent = 80;
  bit traffic = 1'b1;
  int unsigned random_state = SEED;

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  // Mark each word with its number, and the first-cycle words with the top bit
  function automatic logic [WIDTH-1:0] word_value(input int number, input bit marked);
    logic [WIDTH-1:0] value;
    value = WIDTH'(number);
    value[WIDTH-1] = marked;
    return value;
  endfunction

  always @(posedge write_clock) begin
    if (write_valid && write_ready && (write_reset || read_reset || write_peer_reset)) begin
      lag_words++;
      next_word++;
    end else if (write_valid && write_ready) begin
      accepted.push_back(write_data);
      accepted_epoch.push_back(epoch);
      next_word++;
    end
    if (!(write_valid && !write_ready)) begin
      write_valid <= traffic && draw(100) < write_percent;
      write_data <= word_value(next_word, 1'b0);
    end
  end

  // Offer a word in the first cycle after a reset ends, as the write port sees it, and hold it
  // until it is taken
  function automatic void offer_first_cycle();
    if (write_valid && write_data[WIDTH-1]) return;
    write_valid = 1'b1;
    write_data = word_value(next_word, 1'b1);
    first_cycle_words.push_back(next_word);
  endfunction

  always @(posedge read_clock) begin
    bit found;
    if (read_valid && read_ready) begin
      checks++;
      found = 1'b0;
      while (accepted.size() > 0) begin
        if (accepted[0] == read_data) begin
          found = 1'b1;
          if (read_data[WIDTH-1]) first_cycle_delivered++;
          void'(accepted.pop_front());
          void'(accepted_epoch.pop_front());
          break;
        end
        if (accepted_epoch[0] == epoch) begin
          fail($sformatf("word %h skipped without a reset", accepted[0]));
          void'(accepted_epoch.pop_front());
          void'(accepted.pop_front());
        end else begin
          void'(accepted.pop_front());
          void'(accepted_epoch.pop_front());
        end
      end
      if (!found) fail($sformatf("word %h delivered that is stale, repeated or never written", read_data));
    end
    read_ready <= draw(100) < read_percent;
  end

  // Access in the first cycle after each reset ends, as each port sees it
  // A reset ends just after a clock edge, so these set the port for the cycle that follows it.
  // Words taken before the write side sees the read side's reset are discarded with it
  always @(posedge write_peer_reset) epoch++;

  always @(negedge write_reset) offer_first_cycle();
  always @(negedge write_peer_reset) offer_first_cycle();
  always @(negedge read_reset) read_ready = 1'b1;
  always @(negedge read_peer_reset) read_ready = 1'b1;

  // Reset one side, the other, and both, between clock edges, for the given number of clocks of
  // the slower side
  localparam int SLOW_HALF_PS = WRITE_HALF_PS > READ_HALF_PS ? WRITE_HALF_PS : READ_HALF_PS;

  task automatic reset_side(input bit write_side, input bit read_side, input int clocks);
    @(negedge write_clock);
    epoch++;
    if (write_side) write_request = 1'b1;
    if (read_side) read_request = 1'b1;
    #(clocks * 2 * SLOW_HALF_PS);
    @(negedge write_clock);
    write_request = 1'b0;
    read_request = 1'b0;
  endtask

  function automatic int current_left();
    int count;
    count = 0;
    foreach (accepted_epoch[i]) if (accepted_epoch[i] == epoch) count++;
    return count;
  endfunction

  // Raise the requests after time 0, so that each reset synchronizer sees them rise and the
  // resets are set before the first clock edge
  initial begin
    #1;
    write_request = 1'b1;
    read_request = 1'b1;
    #(20 * WRITE_HALF_PS + 6999);
    write_request = 1'b0;
    read_request = 1'b0;
    repeat (300) @(posedge write_clock);
    reset_side(1'b1, 1'b0, 12);
    repeat (300) @(posedge write_clock);
    reset_side(1'b0, 1'b1, 12);
    repeat (300) @(posedge write_clock);
    read_percent = 20;
    repeat (100) @(posedge write_clock);
    reset_side(1'b1, 1'b1, 6);
    repeat (300) @(posedge write_clock);
    read_percent = 80;

    // Drain and check every first-cycle word
    traffic = 1'b0;
    repeat (200) @(posedge write_clock);
    checks++;
    if (current_left() != 0) fail($sformatf("%0d words accepted after the last reset never arrived", current_left()));
    checks++;
    if (first_cycle_delivered != first_cycle_words.size())
      fail($sformatf("%0d of %0d words offered in the first cycle after a reset arrived", first_cycle_delivered,
                     first_cycle_words.size()));
    $display("%0t ps %s: %0d words, %0d accepted in the lag of a reset, %0d offered in the first cycle after a reset, %0d checks, %0d errors",
             $time, NAME, next_word - 1, lag_words, first_cycle_words.size(), checks, errors);
    done = 1'b1;
  end

endmodule

// One held register as an instance of the design uses it
module crossing_held_port #(
  parameter string NAME = "held",
  parameter int WIDTH = 16,
  parameter int SOURCE_HALF_PS = 4167,
  parameter int TARGET_HALF_PS = 4000
) (
  output int errors,
  output int checks,
  output bit done
);

  initial begin
    errors = 0;
    checks = 0;
    done = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 10) $display("%0t ps %s: ERROR %s", $time, NAME, text);
  endfunction

  logic source_clock = 1'b0;
  logic target_clock = 1'b0;
  logic source_request = 1'b0;
  logic target_request = 1'b0;
  logic source_reset, target_reset;

  always #(SOURCE_HALF_PS) source_clock = !source_clock;
  always #(TARGET_HALF_PS) target_clock = !target_clock;

  cdc_reset_sync source_domain (.clock(source_clock), .async_reset(source_request), .reset(source_reset));
  cdc_reset_sync target_domain (.clock(target_clock), .async_reset(target_request), .reset(target_reset));

  logic             source_write = 1'b0;
  logic [WIDTH-1:0] source_value = '0;
  logic             source_ready;
  logic             target_update;
  logic [WIDTH-1:0] target_value;

  cdc_held_register #(.WIDTH(WIDTH)) held (
    .source_clock, .source_reset, .source_write, .source_value, .source_ready,
    .target_clock, .target_reset, .target_update, .target_value
  );

  // Space writes by seven target clocks, as the users must
  localparam int SPACING = (14 * TARGET_HALF_PS + 2 * SOURCE_HALF_PS - 1) / (2 * SOURCE_HALF_PS) + 1;

  logic [WIDTH-1:0] written [$];
  int written_epoch [$];
  int epoch = 0;
  int next_value = 1;
  int since_write = 0;
  bit traffic = 1'b1;
  int first_cycle_taken = 0;
  int first_cycle_refused = 0;
  logic [WIDTH-1:0] first_cycle_values [$];
  int first_cycle_delivered = 0;

  // Take writes, those of the first cycle after a reset only if ready is high then
  always @(posedge source_clock) begin
    if (source_write && source_ready) begin
      written.push_back(source_value);
      written_epoch.push_back(epoch);
      if (source_value[WIDTH-1]) begin
        first_cycle_taken++;
        first_cycle_values.push_back(source_value);
      end
      since_write = 0;
    end else begin
      if (source_write && source_value[WIDTH-1]) first_cycle_refused++;
      since_write++;
    end
    source_write <= 1'b0;
    if (traffic && since_write >= SPACING && source_ready) begin
      source_write <= 1'b1;
      source_value <= WIDTH'(next_value) & ~(WIDTH'(1) << (WIDTH - 1));
      next_value++;
    end
  end

  function automatic void write_first_cycle();
    source_write = 1'b1;
    source_value = WIDTH'(next_value) | (WIDTH'(1) << (WIDTH - 1));
    next_value++;
  endfunction

  always @(posedge target_clock) begin
    bit found;
    if (target_update) begin
      checks++;
      found = 1'b0;
      while (written.size() > 0) begin
        if (written[0] == target_value) begin
          found = 1'b1;
          foreach (first_cycle_values[i]) if (first_cycle_values[i] == target_value) first_cycle_delivered++;
          void'(written.pop_front());
          void'(written_epoch.pop_front());
          break;
        end
        if (written_epoch[0] == epoch) fail($sformatf("write %h skipped without a reset", written[0]));
        void'(written.pop_front());
        void'(written_epoch.pop_front());
      end
      if (!found) fail($sformatf("update %h that no write after a reset caused", target_value));
    end
  end

  // Only the target's own reset can discard a write that the source took, one taken before that
  // reset or before the source sees it
  always @(negedge source_ready) if (target_reset) epoch++;

  // Write in the first cycle after each reset ends, which source_ready still refuses, and in the
  // first cycle in which source_ready is high again
  always @(negedge source_reset) write_first_cycle();
  always @(negedge target_reset) write_first_cycle();
  always @(posedge source_ready) write_first_cycle();

  localparam int SLOW_HALF_PS = SOURCE_HALF_PS > TARGET_HALF_PS ? SOURCE_HALF_PS : TARGET_HALF_PS;

  // Write just before a target reset, so that the update would reach the target in the reset
  task automatic reset_side(input bit source_side, input bit target_side, input int clocks);
    if (target_side) begin
      while (since_write < SPACING || !source_ready) @(posedge source_clock);
      @(negedge source_clock);
      source_write = 1'b1;
      source_value = WIDTH'(next_value) & ~(WIDTH'(1) << (WIDTH - 1));
      next_value++;
      @(posedge source_clock);
    end
    @(negedge source_clock);
    if (target_side) epoch++;
    if (source_side) source_request = 1'b1;
    if (target_side) target_request = 1'b1;
    #(clocks * 2 * SLOW_HALF_PS);
    @(negedge source_clock);
    source_request = 1'b0;
    target_request = 1'b0;
  endtask

  function automatic int current_left();
    int count;
    count = 0;
    foreach (written_epoch[i]) if (written_epoch[i] == epoch) count++;
    return count;
  endfunction

  initial begin
    #1;
    source_request = 1'b1;
    target_request = 1'b1;
    #(20 * SOURCE_HALF_PS + 4999);
    source_request = 1'b0;
    target_request = 1'b0;
    repeat (100) @(posedge source_clock);
    reset_side(1'b1, 1'b0, 10);
    repeat (100) @(posedge source_clock);
    reset_side(1'b0, 1'b1, 10);
    repeat (100) @(posedge source_clock);
    reset_side(1'b1, 1'b1, 6);
    repeat (100) @(posedge source_clock);
    traffic = 1'b0;
    repeat (20) @(posedge source_clock);

    // Every first-cycle write that found ready high must arrive
    checks++;
    if (first_cycle_delivered != first_cycle_taken)
      fail($sformatf("%0d of %0d writes taken in the first cycle after a reset arrived", first_cycle_delivered,
                     first_cycle_taken));
    checks++;
    if (current_left() != 0) fail($sformatf("%0d writes after the last reset never arrived", current_left()));
    $display("%0t ps %s: %0d writes, %0d in the first cycle after a reset taken and %0d refused, %0d checks, %0d errors",
             $time, NAME, next_value - 1, first_cycle_taken, first_cycle_refused, checks, errors);
    done = 1'b1;
  end

endmodule

// One register bridge as the host's register master uses it
module crossing_bridge_port #(
  parameter string NAME = "bridge",
  parameter int HOST_HALF_PS = 4000,
  parameter int DOMAIN_HALF_PS = 8333
) (
  output int errors,
  output int checks,
  output bit done
);

  initial begin
    errors = 0;
    checks = 0;
    done = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 10) $display("%0t ps %s: ERROR %s", $time, NAME, text);
  endfunction

  logic host_clock = 1'b0;
  logic domain_clock = 1'b0;
  logic host_reset = 1'b1;
  logic domain_request = 1'b1;
  logic domain_reset;

  always #(HOST_HALF_PS) host_clock = !host_clock;
  always #(DOMAIN_HALF_PS) domain_clock = !domain_clock;

  cdc_reset_sync domain_sync (.clock(domain_clock), .async_reset(domain_request), .reset(domain_reset));

  logic        host_request = 1'b0;
  logic        host_write = 1'b0;
  logic [15:0] host_address = '0;
  logic [31:0] host_write_data = '0;
  logic        host_done, host_error;
  logic [31:0] host_read_data;
  logic        cfg_write, cfg_read, cfg_ack;
  logic [15:0] cfg_address;
  logic [31:0] cfg_write_data, cfg_read_data;

  cdc_register_bridge bridge (
    .host_clock, .host_reset, .host_request, .host_write, .host_address, .host_write_data,
    .host_done, .host_error, .host_read_data,
    .domain_clock, .domain_reset, .cfg_write, .cfg_read, .cfg_address, .cfg_write_data,
    .cfg_ack, .cfg_read_data
  );

  // Registers of the domain, kept over its reset as configuration registers are
  logic [31:0] registers [4];
  int executed = 0;

  initial foreach (registers[i]) registers[i] = 32'h0;

  always @(posedge domain_clock) begin
    cfg_ack <= 1'b0;
    if (cfg_write || cfg_read) begin
      executed++;
      if (cfg_write) registers[cfg_address[1:0]] <= cfg_write_data;
      cfg_read_data <= registers[cfg_address[1:0]];
      cfg_ack <= 1'b1;
    end
  end

  // Hold the request until done, as the register master does
  task automatic access(input bit write, input logic [1:0] address, input logic [31:0] data,
                        output bit error, output logic [31:0] value);
    host_write = write;
    host_address = 16'(address);
    host_write_data = data;
    host_request = 1'b1;
    do @(posedge host_clock); while (!host_done);
    host_request = 1'b0;
    error = host_error;
    value = host_read_data;
    @(posedge host_clock);
  endtask

  task automatic expect_access(input bit write, input logic [1:0] address, input logic [31:0] data,
                               input bit want_error, input string what);
    bit error;
    logic [31:0] value;
    access(write, address, data, error, value);
    checks++;
    if (error != want_error) fail($sformatf("%s answered %s", what, error ? "error" : "OK"));
    else if (!write && !error && value != data) fail($sformatf("%s read %h, expected %h", what, value, data));
  endtask

  initial begin
    int executed_before;
    repeat (4) @(posedge host_clock);
    host_reset = 1'b0;
    domain_request = 1'b0;
    repeat (10) @(posedge host_clock);
    expect_access(1'b1, 2'd0, 32'h1111_0000, 1'b0, "write before any reset");
    expect_access(1'b0, 2'd0, 32'h1111_0000, 1'b0, "read before any reset");

    // An access during a long reset fails and is never executed
    domain_request = 1'b1;
    repeat (4) @(posedge domain_clock);
    executed_before = executed;
    expect_access(1'b1, 2'd1, 32'h2222_0000, 1'b1, "write during a reset");
    checks++;
    if (executed != executed_before) fail("write during a reset was executed");

    // Release the reset and start an access in the first host cycle after it ends
    repeat (20) @(posedge host_clock);
    @(posedge domain_clock);
    domain_request = 1'b0;
    @(negedge domain_reset);
    @(posedge host_clock);
    executed_before = executed;
    expect_access(1'b1, 2'd2, 32'h3333_0000, 1'b0, "write in the first host cycle after a reset");
    checks++;
    if (executed != executed_before + 1) fail($sformatf("first-cycle write executed %0d times", executed - executed_before));
    expect_access(1'b0, 2'd2, 32'h3333_0000, 1'b0, "read back of the first-cycle write");
    expect_access(1'b0, 2'd1, 32'h0000_0000, 1'b0, "read of the register written during the reset");

    // Reset the domain while an access is on its way, which must fail and must not be issued in reset
    fork
      expect_access(1'b1, 2'd3, 32'h4444_0000, 1'b1, "write caught by a reset");
      begin
        wait (bridge.request_level);
        @(posedge domain_clock);
        #1;
        domain_request = 1'b1;
      end
    join
    repeat (20) @(posedge domain_clock);
    domain_request = 1'b0;
    repeat (10) @(posedge host_clock);
    expect_access(1'b1, 2'd3, 32'h5555_0000, 1'b0, "write after the reset that caught one");
    expect_access(1'b0, 2'd3, 32'h5555_0000, 1'b0, "read back after the reset that caught one");

    // Start an access at the domain's first cycle after its reset
    domain_request = 1'b1;
    repeat (6) @(posedge domain_clock);
    domain_request = 1'b0;
    @(negedge domain_reset);
    executed_before = executed;
    expect_access(1'b0, 2'd0, 32'h1111_0000, 1'b0, "read in the first domain cycle after a reset");
    checks++;
    if (executed != executed_before + 1) fail($sformatf("first-cycle read executed %0d times", executed - executed_before));
    $display("%0t ps %s: %0d accesses executed, %0d checks, %0d errors", $time, NAME, executed, checks, errors);
    done = 1'b1;
  end

endmodule

// The line writer's queue in front of the line word FIFO
module crossing_writer_port #(
  parameter string NAME = "line_writer",
  parameter int CAMERA_HALF_PS = 8333,
  parameter int SRAM_HALF_PS = 3333
) (
  output int errors,
  output int checks,
  output bit done
);

  initial begin
    errors = 0;
    checks = 0;
    done = 1'b0;
  end

  logic camera_clock = 1'b0;
  logic sram_clock = 1'b0;
  logic camera_request = 1'b0;
  logic sram_request = 1'b0;
  logic camera_reset, sram_reset;

  always #(CAMERA_HALF_PS) camera_clock = !camera_clock;
  always #(SRAM_HALF_PS) sram_clock = !sram_clock;

  cdc_reset_sync camera_domain (.clock(camera_clock), .async_reset(camera_request), .reset(camera_reset));
  cdc_reset_sync sram_domain (.clock(sram_clock), .async_reset(sram_request), .reset(sram_reset));

  // Wire the queue and the FIFO as the line store does
  logic        fifo_write = 1'b0;
  logic [37:0] fifo_data = '0;
  logic        fifo_ready;
  logic        queue_valid, queue_ready;
  logic [37:0] queue_data;
  logic        peer_reset;
  logic        cross_valid;
  logic        cross_ready = 1'b1;
  logic [37:0] cross_data;
  logic        aborted;

  line_store_input input_queue (
    .clock(camera_clock), .reset(camera_reset || peer_reset),
    .fifo_write, .fifo_data, .fifo_ready, .queue_valid, .queue_ready, .queue_data
  );

  cdc_async_fifo #(.WIDTH(38), .DEPTH_LOG2(4)) crossing (
    .write_clock(camera_clock), .write_reset(camera_reset), .write_valid(queue_valid),
    .write_ready(queue_ready), .write_data(queue_data), .write_peer_reset(peer_reset),
    .read_clock(sram_clock), .read_reset(sram_reset), .read_valid(cross_valid), .read_ready(cross_ready),
    .read_data(cross_data), .read_peer_reset(aborted)
  );

  // Write whenever ready was high a clock before, as the line writer does, and count refusals
  int refused = 0;
  int taken = 0;

  always @(posedge camera_clock) begin
    if (fifo_write) taken++;
    fifo_write <= fifo_ready;
    fifo_data <= fifo_data + 38'd1;
    if (!fifo_ready && (sram_reset || camera_reset)) refused++;
  end

  initial begin
    #1;
    camera_request = 1'b1;
    sram_request = 1'b1;
    #(20 * CAMERA_HALF_PS + 2999);
    camera_request = 1'b0;
    sram_request = 1'b0;
    repeat (50) @(posedge camera_clock);
    @(negedge sram_clock);
    sram_request = 1'b1;
    repeat (30) @(posedge camera_clock);
    sram_request = 1'b0;
    repeat (50) @(posedge camera_clock);
    checks++;
    if (refused == 0) begin
      errors++;
      $display("%0t ps %s: ERROR the queue never refused a word during the sram reset", $time, NAME);
    end
    $display("%0t ps %s: %0d words written, %0d clocks refused in a reset, %0d checks, %0d errors", $time, NAME,
             taken, refused, checks, errors);
    done = 1'b1;
  end

endmodule

module crossing_ports_tb
  import sorter_pkg::*;
  import line_store_pkg::*;
;

  // Clock half periods of the domains
  localparam int CAMERA = 8333;
  localparam int SRAM = 3333;
  localparam int CORE = 4167;
  localparam int HOST = 4000;
  localparam int RX = 3998;

  localparam int PORTS = 12;
  int errors [PORTS];
  int checks [PORTS];
  bit done [PORTS];

  // Object records, camera to core
  crossing_fifo_port #(.NAME("records"), .WIDTH($bits(record_message_t)), .DEPTH_LOG2(4),
                       .WRITE_HALF_PS(CAMERA), .READ_HALF_PS(CORE), .SEED(11))
    records (.errors(errors[0]), .checks(checks[0]), .done(done[0]));

  // Line words, camera to sram
  crossing_fifo_port #(.NAME("line_words"), .WIDTH(38), .DEPTH_LOG2(4),
                       .WRITE_HALF_PS(CAMERA), .READ_HALF_PS(SRAM), .SEED(12))
    line_words (.errors(errors[1]), .checks(checks[1]), .done(done[1]));

  // Patch read requests and returns
  crossing_fifo_port #(.NAME("read_requests"), .WIDTH($bits(read_request_t)), .DEPTH_LOG2(REQUEST_DEPTH_LOG2),
                       .WRITE_HALF_PS(CORE), .READ_HALF_PS(SRAM), .SEED(13))
    read_requests (.errors(errors[2]), .checks(checks[2]), .done(done[2]));

  crossing_fifo_port #(.NAME("read_returns"), .WIDTH($bits(read_return_t)), .DEPTH_LOG2(RETURN_DEPTH_LOG2),
                       .WRITE_HALF_PS(SRAM), .READ_HALF_PS(CORE), .SEED(14))
    read_returns (.errors(errors[3]), .checks(checks[3]), .done(done[3]));

  // Received frames, rx to host
  crossing_fifo_port #(.NAME("received_frames"), .WIDTH(10), .DEPTH_LOG2(5),
                       .WRITE_HALF_PS(RX), .READ_HALF_PS(HOST), .SEED(15))
    received_frames (.errors(errors[4]), .checks(checks[4]), .done(done[4]));

  // Result and patch streams, core to host
  crossing_fifo_port #(.NAME("streams"), .WIDTH(33), .DEPTH_LOG2(4),
                       .WRITE_HALF_PS(CORE), .READ_HALF_PS(HOST), .SEED(16))
    streams (.errors(errors[5]), .checks(checks[5]), .done(done[5]));

  // Committed line status, sram to core, and lost objects, core to host
  crossing_held_port #(.NAME("line_status"), .WIDTH($bits(line_status_t)),
                       .SOURCE_HALF_PS(SRAM), .TARGET_HALF_PS(CORE))
    line_status (.errors(errors[6]), .checks(checks[6]), .done(done[6]));

  crossing_held_port #(.NAME("lost_objects"), .WIDTH(16), .SOURCE_HALF_PS(CORE), .TARGET_HALF_PS(HOST))
    lost_objects (.errors(errors[7]), .checks(checks[7]), .done(done[7]));

  // Register bridges, host to each domain
  crossing_bridge_port #(.NAME("bridge_camera"), .HOST_HALF_PS(HOST), .DOMAIN_HALF_PS(CAMERA))
    bridge_camera (.errors(errors[8]), .checks(checks[8]), .done(done[8]));

  crossing_bridge_port #(.NAME("bridge_sram"), .HOST_HALF_PS(HOST), .DOMAIN_HALF_PS(SRAM))
    bridge_sram (.errors(errors[9]), .checks(checks[9]), .done(done[9]));

  crossing_bridge_port #(.NAME("bridge_core"), .HOST_HALF_PS(HOST), .DOMAIN_HALF_PS(CORE))
    bridge_core (.errors(errors[10]), .checks(checks[10]), .done(done[10]));

  // The line writer's queue before the line word FIFO
  crossing_writer_port #(.NAME("line_writer_queue"), .CAMERA_HALF_PS(CAMERA), .SRAM_HALF_PS(SRAM))
    line_writer_queue (.errors(errors[11]), .checks(checks[11]), .done(done[11]));

  initial begin
    int total_errors;
    int total_checks;
    bit all_done;
    do begin
      #(1000000);
      all_done = 1'b1;
      foreach (done[i]) all_done &= done[i];
    end while (!all_done && $time < 64'd50_000_000_000);
    total_errors = 0;
    total_checks = 0;
    foreach (errors[i]) begin
      total_errors += errors[i];
      total_checks += checks[i];
    end
    if (!all_done) begin
      total_errors++;
      $display("crossing_ports_tb: ERROR not every port test finished");
    end
    $display("crossing_ports_tb: %0d ports, %0d passed, %0d failed", PORTS, total_checks - total_errors,
             total_errors);
    if (total_errors == 0) $display("PASS crossing_ports_tb");
    else $display("FAIL crossing_ports_tb: %0d errors", total_errors);
    $finish;
  end

endmodule
