// Scoreboard self-test

`timescale 1ps/1ps

module scoreboard_test
  import board_model_pkg::*;
  import top_tb_pkg::*;
;

  localparam real CORE_PS = 1.0e6 / 120.0;
  localparam int LINE_PERIOD = 4800;
  localparam logic [31:0] TIME_OFFSET = 32'h0123_4567;

  string bad = "";
  string directory;

  // Trigger and bit clock
  logic exsync = 1'b0;
  logic bit_clock = 1'b0;

  always #(longint'(2.0 * CORE_PS)) bit_clock = !bit_clock;

  valve_scoreboard valves (
    .exsync    (exsync),
    .bit_clock (bit_clock)
  );

  result_scoreboard results ();

  // Board output from the model files
  logic [31:0] words [$];
  logic [7:0] patch_bytes [$];
  logic [111:0] commands [$];
  logic [319:0] jobs [$];

  task automatic read_file(input string path, input int kind);
    int fd;
    string text;
    logic [319:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "scoreboard_test: cannot open %s", path);
    while ($fgets(text, fd) != 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//") continue;
      void'($sscanf(text, "%h", value));
      case (kind)
        0: words.push_back(value[31:0]);
        1: patch_bytes.push_back(value[7:0]);
        2: commands.push_back(value[111:0]);
        default: jobs.push_back(value);
      endcase
    end
    $fclose(fd);
  endtask

  function automatic logic [$bits(valve_frame_t)-1:0] frame(input logic [7:0] kind, input logic [111:0] body,
                                                             input longint arrival);
    valve_frame_t value;
    value.arrival_ps = 64'(arrival);
    value.flag_ps = 64'(arrival - 266667);
    value.length = (kind == VALVE_LINE) ? 8'd4 : 8'd15;
    value.payload = '0;
    value.payload[7:0] = kind;
    value.payload[119:8] = body;
    return value;
  endfunction

  // Send records, planting faults
  function automatic void send_result(input int job);
    logic [31:0] word;
    logic [31:0] record [RESULT_WORDS];
    for (int i = 0; i < RESULT_WORDS; i++) record[i] = words[RESULT_WORDS * job + i];
    for (int i = 7; i <= 9; i++) if (record[i] != 32'h0) record[i] += TIME_OFFSET;
    word = record[2];
    if (word[3:0] == 4'd0) begin
      record[10] = record[9] - 32'd100;
      record[11] = record[10] + 32'd10;
    end else begin
      record[11] = record[7] - 32'd1000;
    end
    if (bad == "result" && job == 1) record[2] ^= 32'h0000_0100;
    if (bad == "time" && job == 1) record[9] += 32'd1;
    if (bad == "decision" && job == 0) record[11] = record[7] + 32'd1;
    for (int i = 0; i < RESULT_WORDS; i++) results.push_word(1, record[i]);
  endfunction

  function automatic void send_patch(input int job, input int index);
    logic [31:0] word;
    results.push_word(2, {8'h0, RECORD_PATCH, 16'(PATCH_WORDS)});
    results.push_word(2, 32'(job));
    for (int w = 0; w < PATCH_BYTES / 4; w++) begin
      for (int b = 0; b < 4; b++) word[8 * b +: 8] = patch_bytes[PATCH_BYTES * index + 4 * w + b];
      if (bad == "patch" && index == 0 && w == 100) word[15:8] ^= 8'h01;
      results.push_word(2, word);
    end
  endfunction

  initial begin
    longint start;
    int lines;
    int patch;
    logic [319:0] job;
    logic [111:0] command;
    logic [1:0] mask;
    real deadline_ps;

    void'($value$plusargs("bad=%s", bad));
    if (!$value$plusargs("files=%s", directory)) $fatal(1, "scoreboard_test: give +files=<directory>");
    if (!$value$plusargs("lines=%d", lines)) lines = 400;
    valves.load(directory);
    results.load(directory, 1'b1);
    read_file({directory, "/results.hex"}, 0);
    read_file({directory, "/patches.hex"}, 1);
    read_file({directory, "/commands.hex"}, 2);
    read_file({directory, "/jobs.hex"}, 3);
    $display("scoreboard_test: %0d jobs from %s, planted fault '%s'", jobs.size(), directory, bad);

    // Send triggers and LINE frames
    #(longint'(1100.0 * 4.0 * CORE_PS));
    for (int line = 0; line < lines; line++) begin
      exsync = 1'b1;
      if (line == 0) begin
        start = $time;
        valves.scene_start_ps = start;
        valves.scene_first_line = 24'd100;
        valves.scene_started = 1'b1;
      end
      #(200000) exsync = 1'b0;
      #(1800000);
      for (int link = 0; link < 2; link++)
        if (!(bad == "line" && line == 7 && link == 1))
          valves.check_frame(link, frame(VALVE_LINE, 112'(100 + line), $time));
      #(longint'(real'(LINE_PERIOD) * CORE_PS) - 2000000);
    end

    // Send commands before deadlines
    patch = 0;
    for (int j = 0; j < jobs.size(); j++) begin
      job = jobs[j];
      mask = job[247:246];
      command = commands[j];
      if (bad == "command" && j == 1) command[23:16] ^= 8'h01;
      deadline_ps = real'(start) + real'(job[95:64]) * CORE_PS;
      for (int link = 0; link < 2; link++) begin
        if (!mask[link] || (bad == "missing" && j == 0)) continue;
        valves.check_frame(link, frame(VALVE_COMMAND, command,
                                       longint'(deadline_ps - ((bad == "late" && j == 2) ? -100.0 : 1000.0) * CORE_PS)));
      end
      send_result(j);
      if (job[263:260] == 4'd0) begin
        send_patch(j, patch);
        patch++;
      end
    end

    valves.finish();
    results.finish();
    if (valves.errors + results.errors == 0 && valves.checks > 0 && results.checks > 0)
      $display("PASS scoreboard_test: %0d checks", valves.checks + results.checks);
    else
      $display("FAIL scoreboard_test: %0d errors", valves.errors + results.errors);
    $finish;
  end

endmodule
