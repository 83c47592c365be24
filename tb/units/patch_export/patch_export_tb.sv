// Patch export testbench

`timescale 1ns / 1ps

module patch_export_tb;
  import sorter_pkg::*;
  import classifier_pkg::*;

  localparam int MAX_JOBS = 32;
  localparam int MAX_WRITES = 4096;
  localparam int PATCH_BYTES = 6144;
  localparam int PATCH_WORDS = 1538;
  localparam int RESULT_WORDS = 52;
  localparam int SERVICE_CYCLES = 17308;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic config_reset = 1'b1;

  always #4.1667 clock = !clock;

  // Classifier ports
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
  logic classifier_write = 1'b0;
  logic classifier_read = 1'b0;
  logic [15:0] classifier_address = '0;
  logic [31:0] classifier_write_data = '0;
  logic [31:0] classifier_read_data;
  logic classifier_ack;

  logic [9:0] export_address;
  pixel_t [1:0] export_pixel;
  logic patch_released;

  classifier classifier_unit (
    .clock, .reset, .config_reset,
    .patch_write_enable, .patch_write_buffer, .patch_write_row, .patch_write_column, .patch_write_pixel,
    .export_address, .export_pixel, .patch_released,
    .start, .start_buffer, .busy, .done, .scores, .class_index,
    .cfg_write(classifier_write), .cfg_read(classifier_read), .cfg_address(classifier_address),
    .cfg_write_data(classifier_write_data), .cfg_read_data(classifier_read_data), .cfg_ack(classifier_ack)
  );

  // Export ports
  logic patch_enable = 1'b0;
  logic [31:0] cut_number = '0;
  logic result_valid = 1'b0;
  logic result_ready = 1'b0;
  logic [31:0] result_data = '0;
  logic result_last = 1'b0;
  logic patch_valid;
  logic patch_ready = 1'b0;
  logic [31:0] patch_data;
  logic patch_last;
  logic export_write = 1'b0;
  logic export_read = 1'b0;
  logic [15:0] export_register = '0;
  logic [31:0] export_read_data;
  logic export_ack;

  patch_export export_unit (
    .clock, .reset, .config_reset,
    .patch_enable,
    .classify_start(start), .classify_busy(busy), .cut_number,
    .patch_released, .export_address, .export_pixel,
    .result_valid, .result_ready, .result_data, .result_last,
    .patch_valid, .patch_ready, .patch_data, .patch_last,
    .cfg_write(export_write), .cfg_read(export_read), .cfg_address(export_register),
    .cfg_write_data(32'd0), .cfg_read_data(export_read_data), .cfg_ack(export_ack)
  );

  // Test data from the classifier's case generator
  string directory;
  int job_total;
  int job_set [MAX_JOBS];
  logic [23:0] patch [MAX_JOBS][1024][2];
  logic [31:0] expected_scores [MAX_JOBS][8];
  int expected_class [MAX_JOBS];
  int write_total;
  logic [15:0] write_address [MAX_WRITES];
  logic [31:0] write_data [MAX_WRITES];

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clock) cycle <= cycle + 1;

  task automatic fail(string message);
    $display("FAIL: %s", message);
    failed++;
  endtask

  task automatic check(bit condition, string message);
    if (condition) passed++;
    else fail(message);
  endtask

  task automatic read_inputs();
    int file;
    int count;
    int value;
    int cycles;
    logic [31:0] word, other;
    file = $fopen($sformatf("%s/weights_0.txt", directory), "r");
    if (file == 0) $fatal(1, "cannot open weights_0.txt in %s", directory);
    count = $fscanf(file, "%d\n", write_total);
    if (count != 1 || write_total > MAX_WRITES) $fatal(1, "bad header in weights_0.txt");
    for (int index = 0; index < write_total; index++) begin
      count = $fscanf(file, "%h %h\n", word, other);
      if (count != 2) $fatal(1, "unparsed line %0d in weights_0.txt", index + 2);
      write_address[index] = word[15:0];
      write_data[index] = other;
    end
    $fclose(file);

    file = $fopen($sformatf("%s/cases.txt", directory), "r");
    if (file == 0) $fatal(1, "cannot open cases.txt in %s", directory);
    count = $fscanf(file, "%d %d\n", job_total, cycles);
    if (count != 2 || job_total > MAX_JOBS) $fatal(1, "bad header in cases.txt");
    if (cycles != SERVICE_CYCLES) $fatal(1, "cases.txt expects %0d cycles a job", cycles);
    for (int job = 0; job < job_total; job++) begin
      count = $fscanf(file, "%d\n", value);
      if (count != 1) $fatal(1, "unparsed set line of job %0d", job);
      job_set[job] = value;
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
    // Keep the patches of weight set 0, the only one loaded
    count = 0;
    for (int job = 0; job < job_total; job++) if (job_set[job] == 0) count++;
    job_total = count;
    $display("patch_export_tb: %0d patches of weight set 0, %0d register writes", job_total, write_total);
  endtask

  // Expected byte i of a patch record, from the specification's offset 1024 c + 32 v + u
  function automatic logic [7:0] expected_byte(int patch_index, int i);
    int c = i / 1024;
    int pixel = i % 1024;
    logic [23:0] value = patch[patch_index][pixel][c / 3];
    return value[8 * (c % 3) +: 8];
  endfunction

  // Register access at the falling edge
  task automatic classifier_write_register(logic [15:0] address, logic [31:0] data);
    @(negedge clock);
    classifier_write = 1'b1;
    classifier_address = address;
    classifier_write_data = data;
    @(negedge clock);
    classifier_write = 1'b0;
    while (!classifier_ack) @(negedge clock);
  endtask

  task automatic export_read_register(logic [15:0] address, output logic [31:0] data);
    @(negedge clock);
    export_read = 1'b1;
    export_register = address;
    @(negedge clock);
    export_read = 1'b0;
    while (!export_ack) @(negedge clock);
    data = export_read_data;
  endtask

  // Both views write one pixel a clock, as the two cutters do
  task automatic write_patch(int patch_index, logic buffer);
    for (int pixel = 0; pixel < 1024; pixel++) begin
      @(negedge clock);
      patch_write_enable = 2'b11;
      patch_write_buffer = {buffer, buffer};
      for (int view = 0; view < 2; view++) begin
        patch_write_row[view] = 5'(pixel / 32);
        patch_write_column[view] = 5'(pixel % 32);
        patch_write_pixel[view] = patch[patch_index][pixel][view];
      end
    end
    @(negedge clock);
    patch_write_enable = 2'b00;
  endtask

  // Result records, one at a time, with the host's ready three cycles in four
  semaphore result_lock = new(1);
  longint result_end [logic [31:0]];

  task automatic send_result(logic [31:0] number, logic [3:0] cause);
    result_lock.get(1);
    for (int word = 0; word < RESULT_WORDS; word++) begin
      @(negedge clock);
      result_valid = 1'b1;
      result_last = word == RESULT_WORDS - 1;
      case (word)
        0: result_data = {8'h00, 8'h01, 16'(RESULT_WORDS)};
        1: result_data = number;
        2: result_data = ($urandom & 32'hFFFF_FFF0) | 32'(cause);
        default: result_data = $urandom;
      endcase
      result_ready = $urandom_range(3, 0) != 0;
      while (!result_ready) begin
        @(negedge clock);
        result_ready = $urandom_range(3, 0) != 0;
      end
    end
    @(negedge clock);
    result_valid = 1'b0;
    result_last = 1'b0;
    result_ready = 1'b0;
    result_lock.put(1);
  endtask

  // Note the cycle in which each job's result record ended
  int result_word = 0;
  logic [31:0] result_number;

  always @(posedge clock) begin
    if (result_valid && result_ready) begin
      if (result_word == 1) result_number = result_data;
      if (result_last) begin
        result_end[result_number] = cycle;
        result_word = 0;
      end else begin
        result_word++;
      end
    end
  end

  // Patch stream: the host's ready, stall rule and record check
  bit ready_hold = 1'b0;

  always @(negedge clock) begin
    if (ready_hold) patch_ready = 1'b0;
    else patch_ready = $urandom_range(3, 0) != 0;
  end

  typedef struct {
    logic [31:0] number;
    int patch_index;
  } expected_record_t;

  expected_record_t expected_records [$];
  logic [31:0] record [$];
  longint record_start;
  int records_checked = 0;
  int records_cut = 0;
  bit held_valid = 1'b0;
  logic [31:0] held_data;
  logic held_last;

  task automatic check_record();
    expected_record_t expected;
    int wrong = 0;
    logic [7:0] value;
    if (expected_records.size() == 0) begin
      fail($sformatf("patch record of job %h that no job expects", record.size() > 1 ? record[1] : 32'hx));
      return;
    end
    expected = expected_records.pop_front();
    records_checked++;
    check(record.size() == PATCH_WORDS, $sformatf("record of job %h has %0d words", expected.number, record.size()));
    check(record[0] == {8'h00, 8'h02, 16'(PATCH_WORDS)}, $sformatf("header word %h", record[0]));
    check(record[1] == expected.number, $sformatf("job number %h, expected %h", record[1], expected.number));
    if (!result_end.exists(expected.number)) fail($sformatf("patch record of job %h before any result record", expected.number));
    else check(record_start > result_end[expected.number],
               $sformatf("patch record of job %h started in cycle %0d, its result record ended in %0d",
                         expected.number, record_start, result_end[expected.number]));
    if (record.size() != PATCH_WORDS) return;
    for (int i = 0; i < PATCH_BYTES; i++) begin
      value = record[2 + i / 4][8 * (i % 4) +: 8];
      if (value !== expected_byte(expected.patch_index, i)) begin
        if (wrong < 4)
          $display("  job %h patch byte %0d (channel %0d, row %0d, column %0d) %h, expected %h", expected.number, i,
                   i / 1024, (i / 32) % 32, i % 32, value, expected_byte(expected.patch_index, i));
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("job %h has %0d wrong patch bytes", expected.number, wrong));
    $display("patch_export_tb: patch record of job %h checked, %0d wrong bytes", expected.number, wrong);
  endtask

  // The synchronous reset clears patch_valid from its second cycle on
  logic reset_before = 1'b1;

  always @(posedge clock) begin
    reset_before <= reset;
    if (reset) begin
      if (patch_valid && reset_before) fail("patch_valid high in reset");
      if (record.size() != 0) records_cut++;
      record.delete();
      held_valid <= 1'b0;
    end else begin
      // A word offered and not taken must stay as it was
      if (held_valid && (!patch_valid || patch_data !== held_data || patch_last !== held_last))
        fail("patch word changed while ready was low");
      held_valid <= patch_valid && !patch_ready;
      held_data <= patch_data;
      held_last <= patch_last;
      if (patch_valid && patch_ready) begin
        if (record.size() == 0) record_start = cycle;
        record.push_back(patch_data);
        if (patch_last) begin
          check_record();
          record.delete();
        end else if (record.size() > PATCH_WORDS) begin
          fail("patch record longer than its length");
          record.delete();
        end
      end
    end
  end

  // Only conv1 may read the patch, so no conv1 pixel may be in the fetch pipeline once the export owns port B
  always @(posedge clock) begin
    if (!reset && patch_released) begin
      if ((classifier_unit.issue.valid && classifier_unit.issue.layer == '0)
          || (classifier_unit.fetch.issue_one.valid && classifier_unit.fetch.issue_one.layer == '0)
          || (classifier_unit.fetch.side_two.valid && classifier_unit.fetch.side_two.layer == '0)
          || (classifier_unit.fetch.side_three.valid && classifier_unit.fetch.side_three.layer == '0)
          || (classifier_unit.fetch.side_four.valid && classifier_unit.fetch.side_four.layer == '0)
          || (classifier_unit.fetch.side_five.valid && classifier_unit.fetch.side_five.layer == '0))
        fail($sformatf("conv1 pixel in the fetch pipeline after the patch was released, cycle %0d", cycle));
    end
  end

  // Release and copy times of each job
  longint job_start_cycle;
  longint release_cycle;
  longint copy_end_cycle;
  logic released_before = 1'b0;

  int copy_aborts = 0;

  always @(posedge clock) begin
    if (!reset && export_unit.copy_abort) copy_aborts++;
    released_before <= patch_released;
    if (patch_released && !released_before) release_cycle = cycle;
    if (export_unit.copy_done) copy_end_cycle = cycle;
  end

  // Run one job: start, wait for done and check the scores
  task automatic classify(int patch_index, logic buffer, logic [31:0] number, output longint finished);
    int mismatches = 0;
    @(negedge clock);
    start = 1'b1;
    start_buffer = buffer;
    cut_number = number;
    job_start_cycle = cycle;
    copy_end_cycle = 0;
    @(negedge clock);
    start = 1'b0;
    cut_number = $urandom;
    do @(negedge clock); while (!done);
    finished = cycle;
    for (int lane = 0; lane < 8; lane++)
      if (scores[lane] !== expected_scores[patch_index][lane]) mismatches++;
    if (int'(class_index) != expected_class[patch_index]) mismatches++;
    check(mismatches == 0, $sformatf("job %h (patch %0d) scores differ from the model", number, patch_index));
    check(finished - job_start_cycle == longint'(SERVICE_CYCLES),
          $sformatf("job %h took %0d cycles", number, finished - job_start_cycle));
    $display("patch_export_tb: job %h done in %0d cycles, patch released after %0d, copied by %0d", number,
             finished - job_start_cycle, release_cycle - job_start_cycle,
             copy_end_cycle == 0 ? 0 : copy_end_cycle - job_start_cycle);
  endtask

  // Normal job: the next patch is cut during it and its result follows done
  task automatic normal_job(int patch_index, logic buffer, logic [31:0] number, int next_index, bit expect_record);
    longint finished;
    if (expect_record) expected_records.push_back('{number, patch_index});
    fork
      classify(patch_index, buffer, number, finished);
      if (next_index >= 0) write_patch(next_index, !buffer);
      send_result(number ^ 32'h5555_0000, 4'd3);
    join
    fork
      begin
        repeat ($urandom_range(40, 2)) @(negedge clock);
        send_result(number, 4'd0);
      end
    join_none
  endtask

  // Wait for the next job's release, not the end of the last one's
  task automatic wait_release();
    while (patch_released) @(negedge clock);
    while (!patch_released) @(negedge clock);
  endtask

  task automatic wait_records();
    int waited = 0;
    while ((expected_records.size() != 0 || record.size() != 0) && waited < 20000) begin
      @(negedge clock);
      waited++;
    end
    check(expected_records.size() == 0, $sformatf("%0d expected patch records missing", expected_records.size()));
  endtask

  initial begin
    longint finished;
    logic [31:0] value;
    int patch_index;
    static int skipped_expected = 0;
    static int sent_expected = 0;
    if (!$value$plusargs("cases=%s", directory)) $fatal(1, "missing +cases=DIRECTORY");
    read_inputs();

    repeat (4) @(negedge clock);
    config_reset = 1'b0;
    reset = 1'b0;
    @(negedge clock);
    check(!$isunknown(patch_valid) && !$isunknown(export_ack) && !$isunknown(patch_released),
          "unknown export output after reset");

    $display("patch_export_tb: loading weight set 0");
    for (int index = 0; index < write_total; index++)
      classifier_write_register(write_address[index], write_data[index]);
    classifier_write_register(16'h0000, 32'd1);
    patch_enable = 1'b1;
    write_patch(0, 1'b0);

    // Normal jobs with the host ready three cycles in four
    $display("patch_export_tb: four jobs in a row");
    normal_job(0, 1'b0, 32'h0000_0000, 1, 1'b1);
    normal_job(1, 1'b1, 32'h0000_0001, 2, 1'b1);
    normal_job(2, 1'b0, 32'h8000_0005, 3, 1'b1);
    normal_job(3, 1'b1, 32'hFFFF_FFFE, 4, 1'b1);
    sent_expected += 4;
    wait_records();

    // LATE before the release and during the copy: no record
    $display("patch_export_tb: LATE results before the release and during the copy");
    fork
      classify(4, 1'b0, 32'h0000_0100, finished);
      write_patch(5, 1'b1);
      begin
        repeat (2000) @(negedge clock);
        send_result(32'h0000_0100, 4'd6);
      end
    join
    fork
      classify(5, 1'b1, 32'h0000_0101, finished);
      write_patch(6, 1'b0);
      begin
        wait_release();
        repeat (1000) @(negedge clock);
        send_result(32'h0000_0101, 4'd6);
      end
    join
    repeat (3000) @(negedge clock);
    check(records_checked == 4, "a patch record for a LATE job");

    // Export off at the start: no record even though it is on again at once
    $display("patch_export_tb: export off at the start of a job");
    patch_enable = 1'b0;
    repeat (4) @(negedge clock);
    fork
      classify(6, 1'b0, 32'h0000_0200, finished);
      write_patch(7, 1'b1);
      begin
        repeat (10) @(negedge clock);
        patch_enable = 1'b1;
      end
    join
    send_result(32'h0000_0200, 4'd0);
    repeat (3000) @(negedge clock);
    check(records_checked == 4, "a patch record while export was off");

    // Host not ready through the next job: that job is skipped, the record survives
    $display("patch_export_tb: host stalled for a whole job");
    expected_records.push_back('{32'h0000_0300, 7});
    fork
      classify(7, 1'b1, 32'h0000_0300, finished);
      write_patch(8, 1'b0);
    join
    fork
      begin
        repeat (5) @(negedge clock);
        send_result(32'h0000_0300, 4'd0);
      end
      begin
        while (!patch_valid) @(negedge clock);
        repeat (100) @(negedge clock);
        ready_hold = 1'b1;
      end
    join
    classify(8, 1'b0, 32'h0000_0301, finished);
    skipped_expected++;
    repeat (100) @(negedge clock);
    ready_hold = 1'b0;
    send_result(32'h0000_0301, 4'd0);
    wait_records();
    sent_expected++;
    export_read_register(16'h0001, value);
    check(value == 32'(skipped_expected), $sformatf("SKIPPED %0d after the stall, expected %0d", value, skipped_expected));

    // Result held back past the next release: the waiting record gives way
    $display("patch_export_tb: result held back past the next job's release");
    write_patch(9, 1'b1);
    fork
      classify(9, 1'b1, 32'h0000_0400, finished);
      write_patch(0, 1'b0);
    join
    expected_records.push_back('{32'h0000_0401, 0});
    fork
      classify(0, 1'b0, 32'h0000_0401, finished);
      write_patch(1, 1'b1);
      begin
        wait_release();
        repeat (50) @(negedge clock);
        send_result(32'h0000_0400, 4'd0);
      end
    join
    skipped_expected++;
    send_result(32'h0000_0401, 4'd0);
    wait_records();
    sent_expected++;

    // Core reset in mid-record, then a start in the first cycle after release
    $display("patch_export_tb: core reset while sending");
    expected_records.push_back('{32'h0000_0500, 1});
    fork
      classify(1, 1'b1, 32'h0000_0500, finished);
      write_patch(2, 1'b0);
    join
    fork
      send_result(32'h0000_0500, 4'd0);
      begin
        while (record.size() < 600) @(negedge clock);
        reset = 1'b1;
        repeat (3) @(negedge clock);
        void'(expected_records.pop_front());
      end
    join
    reset = 1'b0;
    normal_job(2, 1'b0, 32'h0000_0501, 3, 1'b1);
    wait_records();
    sent_expected++;
    check(records_cut == 1, $sformatf("%0d records cut by the reset", records_cut));

    // Core reset during the copy, then a normal job
    $display("patch_export_tb: core reset while copying");
    fork
      begin
        @(negedge clock);
        start = 1'b1;
        start_buffer = 1'b1;
        cut_number = 32'h0000_0600;
        @(negedge clock);
        start = 1'b0;
      end
      write_patch(4, 1'b0);
    join
    wait_release();
    repeat (500) @(negedge clock);
    reset = 1'b1;
    repeat (3) @(negedge clock);
    reset = 1'b0;
    normal_job(4, 1'b0, 32'h0000_0601, -1, 1'b1);
    wait_records();
    sent_expected++;

    // Host stalled into the next job: its copy starts late and still ends before done
    $display("patch_export_tb: copy delayed by a stalled record");
    write_patch(5, 1'b1);
    expected_records.push_back('{32'h0000_0700, 5});
    expected_records.push_back('{32'h0000_0701, 6});
    fork
      classify(5, 1'b1, 32'h0000_0700, finished);
      write_patch(6, 1'b0);
    join
    fork
      begin
        repeat (5) @(negedge clock);
        send_result(32'h0000_0700, 4'd0);
      end
      begin
        while (!patch_valid) @(negedge clock);
        repeat (100) @(negedge clock);
        ready_hold = 1'b1;
      end
    join
    fork
      classify(6, 1'b0, 32'h0000_0701, finished);
      write_patch(7, 1'b1);
      begin
        wait_release();
        repeat (1000) @(negedge clock);
        ready_hold = 1'b0;
      end
    join
    check(copy_end_cycle != 0, "the delayed copy did not finish");
    send_result(32'h0000_0701, 4'd0);
    wait_records();
    sent_expected += 2;

    // Host stalled longer: the late copy is cut by done and counted
    $display("patch_export_tb: copy cut by done");
    expected_records.push_back('{32'h0000_0800, 7});
    fork
      classify(7, 1'b1, 32'h0000_0800, finished);
      write_patch(8, 1'b0);
    join
    fork
      begin
        repeat (5) @(negedge clock);
        send_result(32'h0000_0800, 4'd0);
      end
      begin
        while (!patch_valid) @(negedge clock);
        repeat (100) @(negedge clock);
        ready_hold = 1'b1;
      end
    join
    fork
      classify(8, 1'b0, 32'h0000_0801, finished);
      begin
        wait_release();
        repeat (5000) @(negedge clock);
        ready_hold = 1'b0;
      end
    join
    skipped_expected++;
    send_result(32'h0000_0801, 4'd0);
    check(copy_aborts == 1 && copy_end_cycle == 0, $sformatf("%0d copies cut by done, expected 1", copy_aborts));
    wait_records();
    sent_expected++;

    // Counters and state
    export_read_register(16'h0000, value);
    check(value == 32'(sent_expected), $sformatf("RECORDS %0d, expected %0d", value, sent_expected));
    export_read_register(16'h0001, value);
    check(value == 32'(skipped_expected), $sformatf("SKIPPED %0d, expected %0d", value, skipped_expected));
    export_read_register(16'h0002, value);
    check(value == 32'h1, $sformatf("STATUS %h, expected idle with export on", value));
    check(records_checked == sent_expected, $sformatf("%0d records checked, %0d sent", records_checked,
                                                      sent_expected));

    $display("patch_export_tb: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "patch_export_tb failed");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "patch_export_tb timed out");
  end

endmodule
