// Line store and cutter smoke test

`timescale 1ps/1ps

module line_store_tb
  import sorter_pkg::*;
  import pairing_pkg::*;
  import line_store_pkg::*;
#(
  parameter int SRAM_CLK_PHASE_STEPS = 16,
  parameter int MAX_LINES = 512,
  parameter int MAX_JOBS = 64,
  parameter int CUT_LIMIT = 7000,
  parameter int ARRAY_BOUND = 18000,
  parameter int RECOVERY = 7560,
  parameter int RESET_DELAY = 2000
);

  localparam int LINE_CLOCKS = 2400;
  localparam int PATCH_BYTES = 6144;

  // Case files
  string case_directory, reset_domain;
  int reset_job;
  logic [31:0] settings [4];
  logic [23:0] pixels_a [MAX_LINES * LINE_PIXELS];
  logic [23:0] pixels_b [MAX_LINES * LINE_PIXELS];
  logic [127:0] job_words [MAX_JOBS * 4];
  logic [7:0] patch_bytes [MAX_JOBS * PATCH_BYTES];
  int line_count, job_count;
  line_number_t first_line;
  slot_t first_slot;

  initial begin
    if (!$value$plusargs("case=%s", case_directory))
      $fatal(1, "line_store_tb: give +case=<folder>");
    if (!$value$plusargs("reset_job=%d", reset_job))
      reset_job = -1;
    if (!$value$plusargs("reset=%s", reset_domain))
      reset_domain = "sram";
    if (reset_job >= 0 && reset_domain != "sram" && reset_domain != "core" && reset_domain != "camera")
      $fatal(1, "line_store_tb: +reset= takes sram, core or camera");
    $readmemh({case_directory, "/settings.hex"}, settings);
    $readmemh({case_directory, "/lines_a.hex"}, pixels_a);
    $readmemh({case_directory, "/lines_b.hex"}, pixels_b);
    $readmemh({case_directory, "/jobs.hex"}, job_words);
    $readmemh({case_directory, "/patches.hex"}, patch_bytes);
    line_count = int'(settings[0]);
    job_count = int'(settings[1]);
    first_line = settings[2][23:0];
    first_slot = settings[3][9:0];
    if (line_count == 0 || line_count > MAX_LINES || job_count == 0 || job_count > MAX_JOBS)
      $fatal(1, "line_store_tb: %s has %0d lines and %0d jobs", case_directory, line_count, job_count);
    $display("line_store_tb: %s, %0d lines from line %0d slot %0d, %0d jobs, %s reset in job %0d",
             case_directory, line_count, first_line, first_slot, job_count, reset_domain, reset_job);
  end

  // Clocks: cameras near 60 MHz, sram 150 MHz with its forwarded copy, core 120 MHz
  logic [1:0] camera_clock = '0;
  logic sram_clock = 1'b0, sram_clock_out = 1'b0, core_clock = 1'b0;

  initial forever begin #8333; camera_clock[0] = !camera_clock[0]; end
  initial forever begin #8329; camera_clock[1] = !camera_clock[1]; end
  initial forever begin sram_clock = 1'b1; #3333; sram_clock = 1'b0; #3334; end
  initial begin
    #(SRAM_CLK_PHASE_STEPS * 1667 / 8);
    forever begin sram_clock_out = 1'b1; #3333; sram_clock_out = 1'b0; #3334; end
  end
  initial forever begin core_clock = 1'b1; #4167; core_clock = 1'b0; #4166; end

  // Resets
  logic [1:0] camera_reset = 2'b11;
  logic sram_reset = 1'b1, sram_config_reset = 1'b1, core_reset = 1'b1, core_config_reset = 1'b1;
  logic sram_reset_request = 1'b0, camera_reset_request = 1'b0;
  time reset_end = 0;

  initial begin
    repeat (8) @(posedge sram_clock);
    sram_config_reset <= 1'b0;
    sram_reset <= 1'b0;
  end

  initial begin
    repeat (8) @(posedge core_clock);
    core_reset <= 1'b0;
    core_config_reset <= 1'b0;
  end

  for (genvar view = 0; view < 2; view++) begin : g_camera_reset
    initial begin
      repeat (8) @(posedge camera_clock[view]);
      camera_reset[view] <= 1'b0;
    end
  end

  // A reset of the sram domain in mid-job, held for 40 sram clocks
  always @(posedge sram_reset_request) begin
    @(posedge sram_clock);
    sram_reset <= 1'b1;
    repeat (40) @(posedge sram_clock);
    sram_reset <= 1'b0;
    reset_end = $time;
    $display("%0t ps line_store_tb: sram reset released", $time);
  end

  // Camera side: corrected lines through the line writers
  logic [1:0] corrected_valid, corrected_first, corrected_last;
  pixel_t [1:0] corrected;
  line_position_t [1:0] corrected_position;
  logic [1:0] line_write, line_ready;
  logic [1:0][37:0] line_data;
  int lines_streamed [2] = '{0, 0};
  int clean_from [2] = '{0, 0};
  logic [1:0] streams_done = '0;

  for (genvar view = 0; view < 2; view++) begin : g_camera
    line_writer writer (
      .clock(camera_clock[view]),
      .reset(camera_reset[view]),
      .config_reset(1'b0),
      .corrected_valid(corrected_valid[view]),
      .corrected_first(corrected_first[view]),
      .corrected_last(corrected_last[view]),
      .corrected(corrected[view]),
      .corrected_position(corrected_position[view]),
      .fifo_write(line_write[view]),
      .fifo_data(line_data[view]),
      .fifo_ready(line_ready[view]),
      .cfg_write(1'b0),
      .cfg_read(1'b0),
      .cfg_address(16'd0),
      .cfg_write_data(32'd0),
      .cfg_read_data(),
      .cfg_ack()
    );

    initial begin
      corrected_valid[view] = 1'b0;
      corrected_first[view] = 1'b0;
      corrected_last[view] = 1'b0;
      // Start once the tags are cleared
      repeat (2200 / 2) @(posedge camera_clock[view]);
      for (int index = 0; index < line_count; index++) begin
        repeat (LINE_CLOCKS - LINE_PIXELS) @(posedge camera_clock[view]);
        if (reset_end != 0 && clean_from[view] == 0 && reset_domain == "sram")
          clean_from[view] = index;
        for (int x = 0; x < LINE_PIXELS; x++) begin
          // Reset view A's domain in mid-line, which cuts this line
          if (view == 0 && x == 1000 && camera_reset_request && reset_end == 0 && !camera_reset[0]) begin
            camera_reset[0] <= 1'b1;
            clean_from[0] = index + 1;
            fork
              begin
                repeat (20) @(posedge camera_clock[0]);
                camera_reset[0] <= 1'b0;
                reset_end = $time;
                $display("%0t ps line_store_tb: camera A reset released in line %0d", $time, index);
              end
            join_none
          end
          corrected_valid[view] <= 1'b1;
          corrected_first[view] <= x == 0;
          corrected_last[view] <= x == LINE_PIXELS - 1;
          corrected[view] <= view == 0 ? pixels_a[index * LINE_PIXELS + x]
                                       : pixels_b[index * LINE_PIXELS + x];
          corrected_position[view] <= {first_line + line_number_t'(index),
                                       slot_t'((32'(first_slot) + 32'(index)) % RING_SLOTS)};
          @(posedge camera_clock[view]);
        end
        corrected_valid[view] <= 1'b0;
        corrected_first[view] <= 1'b0;
        corrected_last[view] <= 1'b0;
        lines_streamed[view] = index + 1;
      end
      streams_done[view] = 1'b1;
    end
  end

  // Line store, I/O registers and SRAM
  logic [1:0] request_valid, request_ready, return_valid, return_ready, sram_aborted;
  read_request_t [1:0] request_data;
  read_return_t [1:0] return_data;
  line_status_t [1:0] status;
  sram_address_t sram_address;
  logic sram_write_n, sram_enable_n, sram_dq_oe, delay_load_n, delay_move, delay_direction;
  sram_word_t sram_dq_out, sram_dq_in;
  wire [35:0] pad_dq;
  wire [20:0] pad_address;
  wire pad_write_n, pad_enable_n, pad_clk;
  logic cfg_write = 1'b0, cfg_read = 1'b0, cfg_ack;
  logic [15:0] cfg_address = '0;
  logic [31:0] cfg_write_data = '0, cfg_read_data;

  line_store store (
    .camera_clock(camera_clock),
    .camera_reset(camera_reset),
    .camera_unit_reset(camera_reset),
    .line_write(line_write),
    .line_data(line_data),
    .line_ready(line_ready),
    .sram_clock(sram_clock),
    .sram_reset(sram_reset),
    .sram_config_reset(sram_config_reset),
    .sram_address(sram_address),
    .sram_write_n(sram_write_n),
    .sram_enable_n(sram_enable_n),
    .sram_dq_out(sram_dq_out),
    .sram_dq_oe(sram_dq_oe),
    .sram_dq_delay_load_n(delay_load_n),
    .sram_dq_delay_move(delay_move),
    .sram_dq_delay_direction(delay_direction),
    .sram_dq_in(sram_dq_in),
    .cfg_write(cfg_write),
    .cfg_read(cfg_read),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_data(cfg_read_data),
    .cfg_ack(cfg_ack),
    .core_clock(core_clock),
    .core_reset(core_reset),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_data(request_data),
    .return_valid(return_valid),
    .return_ready(return_ready),
    .return_data(return_data),
    .sram_aborted(sram_aborted),
    .status(status)
  );

  pf_sram_io sram_io (
    .sram_clk(sram_clock),
    .sram_clk_out(sram_clock_out),
    .address(sram_address),
    .write_n(sram_write_n),
    .enable_n(sram_enable_n),
    .dq_out(sram_dq_out),
    .dq_oe(sram_dq_oe),
    .dq_delay_load_n(delay_load_n),
    .dq_delay_move(delay_move),
    .dq_delay_direction(delay_direction),
    .dq_in(sram_dq_in),
    .pad_address(pad_address),
    .pad_write_n(pad_write_n),
    .pad_enable_n(pad_enable_n),
    .pad_clk(pad_clk),
    .pad_dq(pad_dq)
  );

  nobl_model sram (
    .clk(pad_clk),
    .a(pad_address),
    .we_n(pad_write_n),
    .ce_n(pad_enable_n),
    .dq(pad_dq),
    .fpga_drive(sram_io.drive_q)
  );

  // Cutters and the patch writes they make
  logic [1:0] job_valid, job_ready, done, done_line_store, done_aborted;
  cut_view_t [1:0] job;
  logic [1:0] patch_write_enable, patch_write_buffer;
  logic [1:0][4:0] patch_write_row, patch_write_column;
  pixel_t [1:0] patch_write_pixel;
  pixel_t captured [2][1024];
  int captured_count [2];

  logic [1:0] cutter_read = 2'b00, cutter_ack;
  logic [15:0] cutter_address = '0;
  logic [1:0][31:0] cutter_read_data;

  for (genvar view = 0; view < 2; view++) begin : g_cutter
    cutter #(.VIEW(1'(view))) cut (
      .clock(core_clock),
      .reset(core_reset),
      .config_reset(core_config_reset),
      .job_valid(job_valid[view]),
      .job_ready(job_ready[view]),
      .job(job[view]),
      .job_buffer(1'b0),
      .done(done[view]),
      .done_line_store(done_line_store[view]),
      .done_aborted(done_aborted[view]),
      .status(status[view]),
      .sram_aborted(sram_aborted[view]),
      .request_valid(request_valid[view]),
      .request_ready(request_ready[view]),
      .request_data(request_data[view]),
      .return_valid(return_valid[view]),
      .return_ready(return_ready[view]),
      .return_data(return_data[view]),
      .patch_write_enable(patch_write_enable[view]),
      .patch_write_buffer(patch_write_buffer[view]),
      .patch_write_row(patch_write_row[view]),
      .patch_write_column(patch_write_column[view]),
      .patch_write_pixel(patch_write_pixel[view]),
      .cfg_write(1'b0),
      .cfg_read(cutter_read[view]),
      .cfg_address(cutter_address),
      .cfg_write_data(32'd0),
      .cfg_read_data(cutter_read_data[view]),
      .cfg_ack(cutter_ack[view])
    );

    // Count the job outcomes that the cutter's counters must show
    int jobs_done = 0, jobs_line_store = 0, jobs_aborted = 0;

    always @(posedge core_clock) begin
      if (done[view]) begin
        jobs_done <= jobs_done + 1;
        jobs_line_store <= jobs_line_store + int'(done_line_store[view] && !done_aborted[view]);
        jobs_aborted <= jobs_aborted + int'(done_aborted[view]);
      end
    end

    always @(posedge core_clock) begin
      if (patch_write_enable[view]) begin
        captured[view][{patch_write_row[view], patch_write_column[view]}] <= patch_write_pixel[view];
        captured_count[view] <= captured_count[view] + 1;
      end
    end

    // Count the reads between issue and return. The cutter's credits, the
    // credit on its way back and these must add up to READ_CREDITS, and no more
    // than READ_CREDITS may be in flight.
    int in_flight = 0, in_flight_peak = 0, credit_errors = 0;

    always @(posedge core_clock) begin
      if (core_reset || sram_aborted[view]) begin
        in_flight <= 0;
      end else begin
        in_flight <= in_flight + int'(cut.request_fire) - int'(cut.return_fire);
        if (in_flight > in_flight_peak)
          in_flight_peak <= in_flight;
        if (in_flight > READ_CREDITS
            || int'(cut.credits) + int'(cut.credit_return) + in_flight != READ_CREDITS) begin
          if (credit_errors == 0)
            $display("line_store_tb: view %0d has %0d reads in flight against %0d credits at %0t",
                     view, in_flight, cut.credits, $time);
          credit_errors <= credit_errors + 1;
        end
      end
    end
  end

  // Jobs in the order pairing formed them, each once its lines have been sent
  int passed = 0, failed = 0, aborted_jobs = 0, refused_jobs = 0, checked_after_reset = 0;
  int longest = 0, longest_recovered = 0;
  longint previous_end = -1_000_000, job_start;
  bit start_now = 1'b0;
  logic [1:0] done_seen, done_store_seen, done_abort_seen;
  int cycles [2];

  longint core_cycle = 0;
  longint restart_seen [2] = '{64'h7fff_ffff_ffff_ffff, 64'h7fff_ffff_ffff_ffff};

  // The core sees a view's run restart when an sram reset ends, or when its
  // status first starts the run at the line after a camera reset's cut line
  always @(posedge core_clock) begin
    for (int view = 0; view < 2; view++) begin
      if (restart_seen[view] == 64'h7fff_ffff_ffff_ffff && reset_end != 0) begin
        if (reset_domain == "sram")
          restart_seen[view] = core_cycle;
        else if (reset_domain == "camera" && clean_from[view] != 0 && status[view].valid
                 && status[view].since == first_line + line_number_t'(clean_from[view]))
          restart_seen[view] = core_cycle;
      end
    end
  end

  always @(posedge core_clock) begin
    core_cycle <= core_cycle + 1;
    for (int view = 0; view < 2; view++) begin
      if (done[view]) begin
        done_seen[view] <= 1'b1;
        done_store_seen[view] <= done_line_store[view];
        done_abort_seen[view] <= done_aborted[view];
      end
    end
  end

  function automatic int first_index(logic [127:0] record_word);
    cut_view_t record;
    record = cut_view_t'(record_word[$bits(cut_view_t)-1:0]);
    return int'(record.first - first_line);
  endfunction

  task automatic check_patch(int job_index, int number, logic [1:0] views, output int mismatches);
    mismatches = 0;
    for (int view = 0; view < 2; view++) begin
      if (!views[view])
        continue;
      if (captured_count[view] != 1024) begin
        mismatches++;
        $display("line_store_tb: job %0d view %0d wrote %0d pixels", number, view, captured_count[view]);
      end
      for (int color = 0; color < 3; color++) begin
        for (int address = 0; address < 1024; address++) begin
          logic [7:0] expected, actual;
          expected = patch_bytes[job_index * PATCH_BYTES + 1024 * (3 * view + color) + address];
          actual = captured[view][address][8 * color +: 8];
          if (actual !== expected) begin
            mismatches++;
            if (mismatches <= 8)
              $display("line_store_tb: job %0d channel %0d row %0d column %0d gives %02x, expected %02x",
                       number, 3 * view + color, address / 32, address % 32, actual, expected);
          end
        end
      end
    end
  endtask

  // Register port, one access at a time as the register bridge makes them, each
  // acknowledged exactly three sram cycles after its request. The test drives
  // and samples the port on the falling edge, clear of the rising edge.
  localparam int REGISTER_LATENCY = 3;

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data,
                                 output logic [31:0] value);
    int waited;
    @(negedge sram_clock);
    cfg_write = write;
    cfg_read = !write;
    cfg_address = address;
    cfg_write_data = data;
    waited = 0;
    do begin
      @(negedge sram_clock);
      cfg_write = 1'b0;
      cfg_read = 1'b0;
      waited++;
    end while (!cfg_ack && waited < 64);
    value = cfg_read_data;
    if (waited != REGISTER_LATENCY) begin
      failed++;
      $display("line_store_tb: register %h acknowledged after %0d cycles, expected %0d", address,
               waited, REGISTER_LATENCY);
    end
  endtask

  task automatic register_expect(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    register_access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      failed++;
      $display("line_store_tb: register %s reads %h, expected %h", name, value, expected);
    end else begin
      passed++;
    end
  endtask

  // Read one cutter counter, which must be acknowledged three core clocks later
  task automatic cutter_expect(int view, logic [15:0] address, logic [31:0] expected, string name);
    int waited;
    logic [31:0] value;
    @(negedge core_clock);
    cutter_read[view] = 1'b1;
    cutter_address = address;
    waited = 0;
    do begin
      @(negedge core_clock);
      cutter_read[view] = 1'b0;
      waited++;
    end while (!cutter_ack[view] && waited < 64);
    value = cutter_read_data[view];
    if (waited != 3 || value !== expected) begin
      failed++;
      $display("line_store_tb: cutter %0d %s reads %h after %0d cycles, expected %h after 3", view, name,
               value, waited, expected);
    end else begin
      passed++;
    end
  endtask

  task automatic check_cutter_registers();
    cutter_expect(0, 16'h0000, 32'(g_cutter[0].jobs_done), "JOBS");
    cutter_expect(1, 16'h0000, 32'(g_cutter[1].jobs_done), "JOBS");
    cutter_expect(0, 16'h0001, 32'(g_cutter[0].jobs_line_store), "LINE_STORE");
    cutter_expect(1, 16'h0001, 32'(g_cutter[1].jobs_line_store), "LINE_STORE");
    cutter_expect(0, 16'h0002, 32'(g_cutter[0].jobs_aborted), "ABORTED");
    cutter_expect(1, 16'h0002, 32'(g_cutter[1].jobs_aborted), "ABORTED");
    cutter_expect(0, 16'h0005, 32'd0, "unknown address 0x0005");
    cutter_expect(1, 16'h0100, 32'd0, "unknown address 0x0100");
  endtask

  // Check the register map once the lines have drained. The counts hold only
  // for a run without a reset, in which every line streamed is committed.
  task automatic check_registers();
    logic [31:0] value, level;
    line_number_t last_line;
    int polls;
    wait (streams_done == 2'b11);
    polls = 0;
    do begin
      register_access(1'b0, 16'h000b, 32'd0, level);
      polls++;
    end while (level != 32'd0 && polls < 100000);
    repeat (200) @(posedge sram_clock);
    register_expect(16'h000b, 32'd0, "LEVEL");
    register_access(1'b0, 16'h000c, 32'd0, value);
    $display("line_store_tb: registers after %0d polls, PEAK %0d and %0d", polls, value[15:0],
             value[31:16]);
    if (reset_job < 0) begin
      last_line = first_line + line_number_t'(line_count - 1);
      register_expect(16'h0000, 32'h0000_0003, "STATUS");
      register_expect(16'h0001, {8'd0, last_line}, "COMMITTED_A");
      register_expect(16'h0002, {8'd0, first_line}, "SINCE_A");
      register_expect(16'h0003, {8'd0, last_line}, "COMMITTED_B");
      register_expect(16'h0004, {8'd0, first_line}, "SINCE_B");
      register_expect(16'h0005, 32'(line_count), "LINES_A");
      register_expect(16'h0006, 32'(line_count), "LINES_B");
      register_expect(16'h0007, 32'd0, "DROPPED_A");
      register_expect(16'h0008, 32'd0, "DROPPED_B");
      register_expect(16'h0009, 32'd0, "STRAY");
      register_expect(16'h000a, 32'd0, "REFUSED");
    end

    // Step the DQ delay out and back, then reload it
    register_expect(16'h000d, 32'd0, "DQ_DELAY");
    register_access(1'b1, 16'h000d, 32'h1, value);
    register_access(1'b1, 16'h000d, 32'h1, value);
    register_expect(16'h000d, 32'd2, "DQ_DELAY after two longer steps");
    register_access(1'b1, 16'h000d, 32'h3, value);
    register_access(1'b1, 16'h000d, 32'h3, value);
    register_access(1'b1, 16'h000d, 32'h3, value);
    register_expect(16'h000d, 32'h0000_00ff, "DQ_DELAY after three shorter steps");
    register_access(1'b1, 16'h000d, 32'h4, value);
    register_expect(16'h000d, 32'd0, "DQ_DELAY after a reload");
    register_expect(16'h000e, 32'd0, "unknown address 0x000e");
    register_expect(16'h0100, 32'd0, "unknown address 0x0100");
    register_expect(16'h8001, 32'd0, "unknown address 0x8001");
  endtask

  initial begin
    job_valid = '0;
    done_seen = '0;
    captured_count = '{0, 0};
    @(negedge core_reset);

    for (int index = 0; index < job_count; index++) begin
      int trigger, number, mismatches;
      bit expect_aborted, lost, early;
      logic [1:0] expect_refused, may_refuse, must_refuse;
      longint idle, cut, allowed;
      trigger = int'(job_words[4 * index]);
      number = int'(job_words[4 * index + 3]);
      if (!start_now)
        wait ((lines_streamed[0] > trigger && lines_streamed[1] > trigger) || streams_done == 2'b11);
      early = start_now;
      start_now = 1'b0;
      @(posedge core_clock);
      captured_count = '{0, 0};
      done_seen <= '0;
      for (int view = 0; view < 2; view++)
        job[view] <= cut_view_t'(job_words[4 * index + 1 + view][$bits(cut_view_t)-1:0]);
      job_valid <= 2'b11;
      job_start = core_cycle;
      idle = job_start - previous_end;
      @(posedge core_clock);
      job_valid <= '0;

      // Lines sent before a reset of their domain left the contiguous run
      expect_aborted = index == reset_job && reset_domain == "sram";
      lost = index == reset_job && reset_domain == "core";
      if (index == reset_job) begin
        repeat (RESET_DELAY) @(posedge core_clock);
        $display("%0t ps line_store_tb: job %0d has %0d and %0d pixels, resetting the %s domain",
                 $time, number, captured_count[0], captured_count[1], reset_domain);
        if (reset_domain == "sram") begin
          sram_reset_request = 1'b1;
        end else if (reset_domain == "camera") begin
          camera_reset_request = 1'b1;
        end else begin
          core_reset <= 1'b1;
          repeat (20) @(posedge core_clock);
          core_reset <= 1'b0;
          reset_end = $time;
          $display("%0t ps line_store_tb: core reset released", $time);
        end
      end

      // A job cut short by a core reset reports nothing, and the next one is
      // offered in the first cycle after the reset
      if (lost) begin
        @(posedge core_clock);
        if (done_seen != 2'b00 || g_cutter[0].cut.credits != READ_CREDITS
            || g_cutter[1].cut.credits != READ_CREDITS || job_ready != 2'b11) begin
          failed++;
          $display("line_store_tb: job %0d after the core reset: done %b, ready %b", number,
                   done_seen, job_ready);
        end else begin
          passed++;
          aborted_jobs++;
          $display("line_store_tb: job %0d dropped by the core reset, cutters idle with every credit",
                   number);
        end
        previous_end = core_cycle;
        start_now = 1'b1;
        continue;
      end

      wait (done_seen == 2'b11);
      previous_end = core_cycle;
      @(posedge core_clock);
      sram_reset_request = 1'b0;
      if (expect_aborted) begin
        // The next job goes in the first cycle in which the core sees the release
        wait (reset_end != 0 && sram_aborted == 2'b00);
        start_now = 1'b1;
      end
      for (int view = 0; view < 2; view++)
        cycles[view] = int'(view == 0 ? g_cutter[0].cut.last_cycles : g_cutter[1].cut.last_cycles);

      // A view may end LINE_STORE only for lines from before the restart of its
      // run, and must once the core has seen the restart before the job began
      for (int view = 0; view < 2; view++) begin
        may_refuse[view] = reset_end != 0 && clean_from[view] != 0
                        && first_index(job_words[4 * index + 1 + view]) < clean_from[view];
        must_refuse[view] = may_refuse[view] && job_start >= restart_seen[view];
      end
      expect_refused = done_store_seen & may_refuse | must_refuse;

      if (expect_aborted) begin
        if (done_abort_seen == 2'b11 && g_cutter[0].cut.credits == READ_CREDITS
            && g_cutter[1].cut.credits == READ_CREDITS) begin
          passed++;
          aborted_jobs++;
          $display("line_store_tb: job %0d aborted in both views with every credit back", number);
        end else begin
          failed++;
          $display("line_store_tb: job %0d ends with abort %b, credits %0d and %0d", number,
                   done_abort_seen, g_cutter[0].cut.credits, g_cutter[1].cut.credits);
        end
      end else begin
        check_patch(index, number, ~expect_refused, mismatches);
        if (done_store_seen != expect_refused || done_abort_seen != 2'b00) begin
          mismatches++;
          $display("line_store_tb: job %0d ends with line store %b and abort %b, expected line store %b",
                   number, done_store_seen, done_abort_seen, expect_refused);
        end
        if (mismatches == 0) begin
          passed++;
          if (expect_refused != 2'b00)
            refused_jobs++;
          if (reset_end != 0 && expect_refused != 2'b11)
            checked_after_reset++;
          cut = longint'(cycles[0] > cycles[1] ? cycles[0] : cycles[1]);
          if (cut > longest && !early) longest = int'(cut);
          if (idle >= RECOVERY && cut > longest_recovered) longest_recovered = int'(cut);
          $display("%0t ps line_store_tb: job %0d matches, line store %b, %0d and %0d cycles, %0d idle before, queues %0d and %0d",
                   $time, number, expect_refused, cycles[0], cycles[1], idle,
                   store.controller.queue_level[0], store.controller.queue_level[1]);

          // A cut after the queues have drained meets the core control's bound,
          // and any other ends before the array could take it
          allowed = idle >= RECOVERY ? CUT_LIMIT : ARRAY_BOUND - idle;
          if (allowed < CUT_LIMIT)
            allowed = CUT_LIMIT;
          // A job offered before its lines were sent waits for them
          if (cut > allowed && expect_refused == 2'b00 && !early) begin
            failed++;
            $display("line_store_tb: job %0d took %0d cycles, more than the %0d it may take", number, cut, allowed);
          end
        end else begin
          failed++;
        end
      end
    end

    check_registers();
    check_cutter_registers();

    // Model and controller status
    if (sram.errors != 0) begin
      failed++;
      $display("line_store_tb: the SRAM model reported %0d errors", sram.errors);
    end
    if (g_cutter[0].credit_errors != 0 || g_cutter[1].credit_errors != 0) begin
      failed++;
      $display("line_store_tb: the read credits broke their rule in %0d and %0d cycles",
               g_cutter[0].credit_errors, g_cutter[1].credit_errors);
    end
    $display("line_store_tb: at most %0d and %0d reads in flight",
             g_cutter[0].in_flight_peak, g_cutter[1].in_flight_peak);
    if (store.controller.return_overflow) begin
      failed++;
      $display("line_store_tb: a read return found its FIFO full");
    end
    if (reset_job >= 0 && checked_after_reset == 0) begin
      failed++;
      $display("line_store_tb: no job after the reset was compared");
    end
    $display("line_store_tb: longest cut %0d cycles, %0d after drained queues, peak queues %0d and %0d",
             longest, longest_recovered, store.controller.peak_level[0], store.controller.peak_level[1]);
    $display("line_store_tb: %0d SRAM reads, %0d SRAM writes", sram.reads, sram.writes);
    $display("line_store_tb: %0d aborted and %0d with a view refused as expected, %0d compared after the reset",
             aborted_jobs, refused_jobs, checked_after_reset);
    $display("line_store_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "line_store_tb: FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd2_000_000_000 * 20);
    $fatal(1, "line_store_tb: time-out");
  end

endmodule
