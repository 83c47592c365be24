// Classifier smoke testbench

`timescale 1ns / 1ps

module classifier_tb;
  import sorter_pkg::*;
  import classifier_pkg::*;

  localparam int MAX_JOBS = 32;
  localparam int MAX_WRITES = 4096;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic config_reset = 1'b1;

  always #4.1667 clock = !clock;

  logic [1:0] patch_write_enable = '0;
  logic [1:0] patch_write_buffer = '0;
  logic [1:0][4:0] patch_write_row = '0;
  logic [1:0][4:0] patch_write_column = '0;
  pixel_t [1:0] patch_write_pixel = '0;
  logic start = 1'b0;
  logic start_buffer = 1'b0;
  logic busy;
  logic done;
  logic [7:0][31:0] scores;
  logic [2:0] class_index;
  logic cfg_write = 1'b0;
  logic cfg_read = 1'b0;
  logic [15:0] cfg_address = '0;
  logic [31:0] cfg_write_data = '0;
  logic [31:0] cfg_read_data;
  logic cfg_ack;
  logic [9:0] export_address = '0;
  pixel_t [1:0] export_pixel;
  logic patch_released;

  classifier dut (.*);

  // Test data from the case generator
  string directory;
  int job_total;
  int expected_cycles;
  int job_set [MAX_JOBS];
  logic [23:0] patch [MAX_JOBS][1024][2];
  logic [31:0] expected_scores [MAX_JOBS][8];
  int expected_class [MAX_JOBS];
  int write_total [2];
  logic [15:0] write_address [2][MAX_WRITES];
  logic [31:0] write_data [2][MAX_WRITES];
  logic [31:0] bias_table [2][BIAS_WORDS];

  int job_limit;
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clock) cycle <= cycle + 1;

  task automatic fail(string message);
    $display("FAIL: %s", message);
    failed++;
  endtask

  // Around a reset that meets a start, the sequencer must issue nothing
  logic strobe_watch = 1'b0;
  logic sequencer_went_active = 1'b0;

  always @(posedge clock) begin
    if (strobe_watch) begin
      if (dut.sequencer.active) sequencer_went_active <= 1'b1;
      if (dut.sequencer.issue.valid || dut.sequencer.fetch_valid
          || dut.sequencer.fetch_capture || dut.sequencer.bias_load)
        fail("sequencer strobe during a reset that met a start");
    end
  end

  task automatic read_inputs();
    int file;
    int count;
    int value;
    logic [31:0] word, other;
    for (int set = 0; set < 2; set++) begin
      file = $fopen($sformatf("%s/weights_%0d.txt", directory, set), "r");
      if (file == 0) $fatal(1, "cannot open weights_%0d.txt in %s", set, directory);
      count = $fscanf(file, "%d\n", value);
      write_total[set] = value;
      if (count != 1 || write_total[set] > MAX_WRITES) $fatal(1, "bad header in weights_%0d.txt", set);
      for (int index = 0; index < write_total[set]; index++) begin
        count = $fscanf(file, "%h %h\n", word, other);
        if (count != 2) $fatal(1, "unparsed line %0d in weights_%0d.txt", index + 2, set);
        write_address[set][index] = word[15:0];
        write_data[set][index] = other;
        if (write_address[set][index] >= 16'h0100 && write_address[set][index] < 16'h0100 + 16'(BIAS_WORDS)) begin
          bias_table[set][7'(write_address[set][index] - 16'h0100)] = write_data[set][index];
        end
      end
      $fclose(file);
    end

    file = $fopen($sformatf("%s/cases.txt", directory), "r");
    if (file == 0) $fatal(1, "cannot open cases.txt in %s", directory);
    count = $fscanf(file, "%d %d\n", job_total, expected_cycles);
    if (count != 2 || job_total > MAX_JOBS) $fatal(1, "bad header in cases.txt");
    for (int job = 0; job < job_total; job++) begin
      count = $fscanf(file, "%d\n", value);
      job_set[job] = value;
      if (count != 1) $fatal(1, "unparsed set line of job %0d", job);
      for (int pixel = 0; pixel < 1024; pixel++) begin
        count = $fscanf(file, "%h %h\n", word, other);
        if (count != 2) $fatal(1, "unparsed pixel %0d of job %0d", pixel, job);
        patch[job][pixel][0] = word[23:0];
        patch[job][pixel][1] = other[23:0];
      end
      for (int lane = 0; lane < 8; lane++) begin
        count = $fscanf(file, "%h", word);
        if (count != 1) $fatal(1, "unparsed score %0d of job %0d", lane, job);
        expected_scores[job][lane] = word;
      end
      count = $fscanf(file, "%d\n", value);
      if (count != 1) $fatal(1, "unparsed class of job %0d", job);
      expected_class[job] = value;
    end
    $fclose(file);
    $display("classifier_tb: %0d jobs, %0d and %0d register writes, expecting %0d cycles a job",
             job_total, write_total[0], write_total[1], expected_cycles);
  endtask

  // Drive at the falling edge, sample at the falling edge
  task automatic register_write(logic [15:0] address, logic [31:0] data);
    @(negedge clock);
    cfg_write = 1'b1;
    cfg_address = address;
    cfg_write_data = data;
    @(negedge clock);
    cfg_write = 1'b0;
    while (!cfg_ack) @(negedge clock);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    @(negedge clock);
    cfg_read = 1'b1;
    cfg_address = address;
    @(negedge clock);
    cfg_read = 1'b0;
    while (!cfg_ack) @(negedge clock);
    data = cfg_read_data;
  endtask

  // The second set carries the core domain's unit select, which the unit ignores
  task automatic load_weights(int set);
    for (int index = 0; index < write_total[set]; index++) begin
      register_write(write_address[set][index] | (set == 1 ? 16'h2000 : 16'h0000), write_data[set][index]);
    end
    register_write(16'h0000, 32'd1);
  endtask

  // Both views write one pixel a clock, as the two cutters do
  task automatic write_patch(int job, logic buffer);
    for (int pixel = 0; pixel < 1024; pixel++) begin
      @(negedge clock);
      patch_write_enable = 2'b11;
      patch_write_buffer = {buffer, buffer};
      for (int view = 0; view < 2; view++) begin
        patch_write_row[view] = 5'(pixel / 32);
        patch_write_column[view] = 5'(pixel % 32);
        patch_write_pixel[view] = patch[job][pixel][view];
      end
    end
    @(negedge clock);
    patch_write_enable = 2'b00;
  endtask

  task automatic pulse_start(logic buffer, output longint started);
    @(negedge clock);
    start = 1'b1;
    start_buffer = buffer;
    started = cycle;
    @(negedge clock);
    start = 1'b0;
  endtask

  // Wait for done and compare against the expectation
  task automatic finish_job(int job, longint started, output longint elapsed);
    int mismatches = 0;
    do @(negedge clock); while (!done);
    elapsed = cycle - started;
    for (int lane = 0; lane < 8; lane++) begin
      if (scores[lane] !== expected_scores[job][lane]) begin
        mismatches++;
        $display("  score %0d: got %0d, expected %0d", lane, $signed(scores[lane]), $signed(expected_scores[job][lane]));
      end
    end
    if (int'(class_index) != expected_class[job]) begin
      mismatches++;
      $display("  class: got %0d, expected %0d", class_index, expected_class[job]);
    end
    if (mismatches == 0) passed++;
    else fail($sformatf("job %0d scores", job));
    if (elapsed != longint'(expected_cycles)) fail($sformatf("job %0d took %0d cycles", job, elapsed));
    else passed++;
    if (elapsed > 18000) fail($sformatf("job %0d over the service bound", job));
    $display("classifier_tb: job %0d set %0d class %0d, %0d score mismatches, %0d cycles",
             job, job_set[job], class_index, mismatches, elapsed);
  endtask

  task automatic check_cycle_register(longint elapsed);
    logic [31:0] register_cycles;
    register_read(16'h0002, register_cycles);
    if (register_cycles != 32'(elapsed)) fail($sformatf("cycle register %0d, measured %0d", register_cycles, elapsed));
    else passed++;
  endtask

  // Hazard checks on the unit's internal pipelines
  logic [7:0] feature_tag [512];
  layer_t write_layer;
  int job_number = 0;

  always @(posedge clock) begin
    // Feature reads must find the previous layer's word of this job
    if (!reset && dut.fetch.side_two.valid && dut.fetch.side_two.layer != '0
        && dut.fetch.side_two.tap_first_valid) begin
      if (feature_tag[dut.feature_read_address] != {job_number[4:0], dut.fetch.side_two.layer - 3'd1}) begin
        fail($sformatf("feature word %0d read by layer %0d before it was written",
                       dut.feature_read_address, dut.fetch.side_two.layer));
      end
    end
    write_layer <= dut.results.clamp_side.layer;
    if (dut.feature_write_enable) begin
      feature_tag[dut.feature_write_address] <= {job_number[4:0], write_layer};
    end
  end

  // Accumulator reads must follow the previous pass's write of the same pixel
  int pixel_writes [512];
  int pixel_reads [512];
  logic [8:0] read_pixel, write_pixel;

  always @(posedge clock) begin
    read_pixel = dut.results.read_side.pixel;
    write_pixel = dut.results.sum_side.pixel;
    if (!reset && dut.results.read_side.valid && !dut.results.read_side.first_pass) begin
      if (pixel_writes[read_pixel] != pixel_reads[read_pixel] + 1) begin
        fail($sformatf("partial sum of pixel %0d read before the previous pass wrote it", read_pixel));
      end
      pixel_reads[read_pixel] <= pixel_reads[read_pixel] + 1;
    end
    if (!reset && dut.results.sum_side.valid) begin
      if (dut.results.sum_side.first_pass) begin
        pixel_writes[write_pixel] <= 1;
        pixel_reads[write_pixel] <= 0;
      end else begin
        pixel_writes[write_pixel] <= pixel_writes[write_pixel] + 1;
      end
    end
  end

  // Biases must be the first pass's own group
  int bias_set;
  int bias_index;

  always @(posedge clock) begin
    if (!reset && dut.results.column_side.valid && dut.results.column_side.first_pass) begin
      bias_index = int'(bias_base(dut.results.column_side.layer));
      if (dut.results.column_side.layer != '0) bias_index += 8 * int'(dut.results.column_side.group);
      for (int lane = 0; lane < 8; lane++) begin
        if (dut.results.bias[lane] != bias_table[bias_set][bias_index + lane]) begin
          fail($sformatf("bias lane %0d of layer %0d group %0d", lane,
                         dut.results.column_side.layer, dut.results.column_side.group));
        end
      end
    end
  end

  initial begin
    longint started;
    longint elapsed;
    logic [31:0] status;
    int loaded_set;
    if (!$value$plusargs("cases=%s", directory)) $fatal(1, "missing +cases=DIRECTORY");
    read_inputs();
    if ($value$plusargs("jobs=%d", job_limit) && job_limit < job_total) begin
      job_total = job_limit;
      $display("classifier_tb: running the first %0d jobs", job_total);
    end
    if ($test$plusargs("corrupt")) begin
      expected_scores[0][3] ^= 32'h0000_0100;
      $display("classifier_tb: corrupted the expected score 3 of job 0");
    end

    repeat (4) @(negedge clock);
    config_reset = 1'b0;
    reset = 1'b0;

    // Control outputs must be known after reset, which a four-state run shows
    @(negedge clock);
    // Test each output alone, because Icarus finds an unknown in a concatenation
    // with the two-dimensional scores where there is none
    if ($isunknown(busy) || $isunknown(done) || $isunknown(class_index) || $isunknown(scores)
        || $isunknown(cfg_ack)) begin
      fail($sformatf("unknown control output after reset: busy %b done %b class %b ack %b", busy, done,
                     class_index, cfg_ack));
    end else begin
      passed++;
    end

    // Load the first set, cut the first patch
    $display("classifier_tb: loading weight set %0d", job_set[0]);
    load_weights(job_set[0]);
    loaded_set = job_set[0];
    write_patch(0, 1'b0);

    for (int job = 0; job < job_total; job++) begin
      logic buffer;
      buffer = 1'(job % 2);
      job_number = job + 1;
      bias_set = job_set[job];
      pulse_start(buffer, started);
      if (job == 0) begin
        // A start while busy is ignored and flagged
        pulse_start(1'b1, elapsed);
        register_read(16'h0001, status);
        if (status[4] !== 1'b1 || status[0] !== 1'b1) fail($sformatf("status %h after a start while busy", status));
        else passed++;
        register_write(16'h0000, 32'd2);
      end
      fork
        finish_job(job, started, elapsed);
        begin
          if (job + 1 < job_total) begin
            write_patch(job + 1, !buffer);
            if (job_set[job + 1] != loaded_set) begin
              $display("classifier_tb: loading weight set %0d during job %0d", job_set[job + 1], job);
              load_weights(job_set[job + 1]);
              loaded_set = job_set[job + 1];
            end
          end
        end
      join
      check_cycle_register(elapsed);
    end

    // Reset in mid-job, then start in the first cycle after release
    $display("classifier_tb: reset in mid-job");
    job_number = job_total + 1;
    pulse_start(1'((job_total - 1) % 2), started);
    repeat (5000) @(negedge clock);
    reset = 1'b1;
    repeat (3) @(negedge clock);
    if (busy !== 1'b0 || done !== 1'b0) fail("busy or done after reset");
    reset = 1'b0;
    start = 1'b1;
    start_buffer = 1'((job_total - 1) % 2);
    started = cycle;
    @(negedge clock);
    start = 1'b0;
    finish_job(job_total - 1, started, elapsed);
    check_cycle_register(elapsed);

    // A start registered in the cycle before a reset asserts: the sequencer
    // takes it without the reset gate and goes active for one cycle, but
    // issues no pixel, fetch or bias strobe, and the classifier leaves the
    // reset idle and takes the next job
    $display("classifier_tb: start in the cycle before a reset");
    pulse_start(1'((job_total - 1) % 2), started);
    reset = 1'b1;
    strobe_watch = 1'b1;
    repeat (8) @(negedge clock);
    reset = 1'b0;
    repeat (4) @(negedge clock);
    strobe_watch = 1'b0;
    if (!sequencer_went_active) fail("the sequencer never took the start that met the reset");
    else passed++;
    if (busy !== 1'b0 || done !== 1'b0) fail("busy or done after a reset that met a start");
    else passed++;
    pulse_start(1'((job_total - 1) % 2), started);
    finish_job(job_total - 1, started, elapsed);
    check_cycle_register(elapsed);

    $display("classifier_tb: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "classifier_tb failed");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "classifier_tb timed out");
  end

endmodule
