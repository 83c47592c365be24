// Top-level testbench

`timescale 1ps/1ps

module tb_balasore
  import board_model_pkg::*;
  import top_tb_pkg::*;
#(
  parameter int PLL_LOCK_TIME_NS = 20000,
  parameter int PHY_RESET_CYCLES = 2097152
);

  // Board pins
  wire        cam_a_clk_p;
  wire        cam_a_clk_n;
  wire  [3:0] cam_a_x_p;
  wire  [3:0] cam_a_x_n;
  wire        cam_a_sertfg_p;
  wire        cam_a_sertfg_n;
  wire  [3:0] cam_a_cc_p;
  wire  [3:0] cam_a_cc_n;
  wire        cam_a_sertc_p;
  wire        cam_a_sertc_n;
  wire        cam_b_clk_p;
  wire        cam_b_clk_n;
  wire  [3:0] cam_b_x_p;
  wire  [3:0] cam_b_x_n;
  wire        cam_b_sertfg_p;
  wire        cam_b_sertfg_n;
  wire  [3:0] cam_b_cc_p;
  wire  [3:0] cam_b_cc_n;
  wire        cam_b_sertc_p;
  wire        cam_b_sertc_n;
  wire        valve0_clk_p;
  wire        valve0_clk_n;
  wire        valve0_data_p;
  wire        valve0_data_n;
  wire        valve1_clk_p;
  wire        valve1_clk_n;
  wire        valve1_data_p;
  wire        valve1_data_n;
  wire        clk_core_osc;
  wire        clk_host_osc;
  wire        rgmii_rxc;
  wire  [3:0] rgmii_rxd;
  wire        rgmii_rx_ctl;
  wire        rgmii_txc;
  wire  [3:0] rgmii_txd;
  wire        rgmii_tx_ctl;
  wire        phy_mdc;
  wire        phy_mdio;
  wire        phy_reset_n;
  wire [20:0] sram_a;
  wire [35:0] sram_dq;
  wire        sram_clk;
  wire        sram_we_n;
  wire        sram_ce_n;
  wire  [3:0] led_n;

  // Pull-up of MDIO
  pullup (phy_mdio);

  balasore_top #(
    .PLL_LOCK_TIME_NS (PLL_LOCK_TIME_NS),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
  ) dut (
    .cam_a_clk_p    (cam_a_clk_p),
    .cam_a_clk_n    (cam_a_clk_n),
    .cam_a_x_p      (cam_a_x_p),
    .cam_a_x_n      (cam_a_x_n),
    .cam_a_sertfg_p (cam_a_sertfg_p),
    .cam_a_sertfg_n (cam_a_sertfg_n),
    .cam_a_cc_p     (cam_a_cc_p),
    .cam_a_cc_n     (cam_a_cc_n),
    .cam_a_sertc_p  (cam_a_sertc_p),
    .cam_a_sertc_n  (cam_a_sertc_n),
    .cam_b_clk_p    (cam_b_clk_p),
    .cam_b_clk_n    (cam_b_clk_n),
    .cam_b_x_p      (cam_b_x_p),
    .cam_b_x_n      (cam_b_x_n),
    .cam_b_sertfg_p (cam_b_sertfg_p),
    .cam_b_sertfg_n (cam_b_sertfg_n),
    .cam_b_cc_p     (cam_b_cc_p),
    .cam_b_cc_n     (cam_b_cc_n),
    .cam_b_sertc_p  (cam_b_sertc_p),
    .cam_b_sertc_n  (cam_b_sertc_n),
    .valve0_clk_p   (valve0_clk_p),
    .valve0_clk_n   (valve0_clk_n),
    .valve0_data_p  (valve0_data_p),
    .valve0_data_n  (valve0_data_n),
    .valve1_clk_p   (valve1_clk_p),
    .valve1_clk_n   (valve1_clk_n),
    .valve1_data_p  (valve1_data_p),
    .valve1_data_n  (valve1_data_n),
    .clk_core_osc   (clk_core_osc),
    .clk_host_osc   (clk_host_osc),
    .rgmii_rxc      (rgmii_rxc),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rgmii_txc      (rgmii_txc),
    .rgmii_txd      (rgmii_txd),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .phy_mdc        (phy_mdc),
    .phy_mdio       (phy_mdio),
    .phy_reset_n    (phy_reset_n),
    .sram_a         (sram_a),
    .sram_dq        (sram_dq),
    .sram_clk       (sram_clk),
    .sram_we_n      (sram_we_n),
    .sram_ce_n      (sram_ce_n),
    .led_n          (led_n)
  );

  // Oscillators, whose reset output serves no model here
  /* verilator lint_off PINCONNECTEMPTY */
  board_clock_reset oscillators (
    .clk_core_osc (clk_core_osc),
    .clk_host_osc (clk_host_osc),
    .reset        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Cameras
  // Camera A drives DVAL equal to LVAL and FVAL high, camera B a constant DVAL and FVAL equal to LVAL.
  camera_link_source #(
    .DVAL_FOLLOWS_LVAL (1'b1),
    .FVAL_MODE         (1),
    .SCENE_ARMED       (1'b0)
  ) camera_a (
    .cc_p     (cam_a_cc_p),
    .cc_n     (cam_a_cc_n),
    .sertc_p  (cam_a_sertc_p),
    .sertc_n  (cam_a_sertc_n),
    .clock_p  (cam_a_clk_p),
    .clock_n  (cam_a_clk_n),
    .x_p      (cam_a_x_p),
    .x_n      (cam_a_x_n),
    .sertfg_p (cam_a_sertfg_p),
    .sertfg_n (cam_a_sertfg_n)
  );

  camera_link_source #(
    .DVAL_FOLLOWS_LVAL (1'b0),
    .FVAL_MODE         (2),
    .SCENE_ARMED       (1'b0)
  ) camera_b (
    .cc_p     (cam_b_cc_p),
    .cc_n     (cam_b_cc_n),
    .sertc_p  (cam_b_sertc_p),
    .sertc_n  (cam_b_sertc_n),
    .clock_p  (cam_b_clk_p),
    .clock_n  (cam_b_clk_n),
    .x_p      (cam_b_x_p),
    .x_n      (cam_b_x_n),
    .sertfg_p (cam_b_sertfg_p),
    .sertfg_n (cam_b_sertfg_n)
  );

  // Delay the read data by the budget's typical FPGA clock to output (3.75 ns) and two 0.5 ns
  // flights, as the board does, because the platform's pin models have no delay.
  nobl_sram #(
    .BOARD_DELAY_PS (4750)
  ) sram (
    .clk  (sram_clk),
    .a    (sram_a),
    .we_n (sram_we_n),
    .ce_n (sram_ce_n),
    .dq   (sram_dq)
  );

  valve_board_receiver #(
    .LINK (0)
  ) valve_board_0 (
    .clk_p  (valve0_clk_p),
    .clk_n  (valve0_clk_n),
    .data_p (valve0_data_p),
    .data_n (valve0_data_n)
  );

  valve_board_receiver #(
    .LINK (1)
  ) valve_board_1 (
    .clk_p  (valve1_clk_p),
    .clk_n  (valve1_clk_n),
    .data_p (valve1_data_p),
    .data_n (valve1_data_n)
  );

  rgmii_phy_host phy (
    .rxc         (rgmii_rxc),
    .rxd         (rgmii_rxd),
    .rx_ctl      (rgmii_rx_ctl),
    .txc         (rgmii_txc),
    .txd         (rgmii_txd),
    .tx_ctl      (rgmii_tx_ctl),
    .mdc         (phy_mdc),
    .mdio        (phy_mdio),
    .phy_reset_n (phy_reset_n)
  );

  // Scoreboards
  valve_scoreboard valves (
    .exsync    (cam_a_cc_p[0]),
    .bit_clock (valve0_clk_p)
  );

  result_scoreboard results ();

  // Own step results

  int errors = 0;
  int checks = 0;
  string case_name = "unnamed";

  function automatic void report_error(input string text);
    errors++;
    if (errors <= 40) $display("%0t ps tb_balasore: ERROR %s", $time, text);
  endfunction

  function automatic void expect_true(input bit condition, input string what);
    checks++;
    if (condition) $display("%0t ps tb_balasore: ok %s", $time, what);
    else report_error(what);
  endfunction

  // Check control outputs known

  bit outputs_armed = 1'b0;
  int unknown_outputs = 0;

  // Plant an unknown bit on request
  logic planted = 1'b0;
  initial if ($test$plusargs("plant_unknown")) planted = 1'bx;

  wire [47:0] control_outputs = {cam_a_cc_p, cam_a_cc_n, cam_a_sertc_p, cam_a_sertc_n,
                                 cam_b_cc_p, cam_b_cc_n, cam_b_sertc_p, cam_b_sertc_n,
                                 valve0_clk_p, valve0_clk_n, valve0_data_p, valve0_data_n,
                                 valve1_clk_p, valve1_clk_n, valve1_data_p, valve1_data_n,
                                 rgmii_txc, rgmii_txd, rgmii_tx_ctl, phy_mdc, phy_reset_n,
                                 sram_clk, sram_we_n, sram_ce_n, led_n, phy_mdio,
                                 3'b000, planted};

  function automatic string unknown_names();
    string names;
    names = "";
    if ((^{cam_a_cc_p, cam_a_cc_n} === 1'bx)) names = {names, " cam_a_cc"};
    if ((^{cam_a_sertc_p, cam_a_sertc_n} === 1'bx)) names = {names, " cam_a_sertc"};
    if ((^{cam_b_cc_p, cam_b_cc_n} === 1'bx)) names = {names, " cam_b_cc"};
    if ((^{cam_b_sertc_p, cam_b_sertc_n} === 1'bx)) names = {names, " cam_b_sertc"};
    if ((^{valve0_clk_p, valve0_clk_n, valve0_data_p, valve0_data_n} === 1'bx)) names = {names, " valve0"};
    if ((^{valve1_clk_p, valve1_clk_n, valve1_data_p, valve1_data_n} === 1'bx)) names = {names, " valve1"};
    if ((^{rgmii_txc, rgmii_txd, rgmii_tx_ctl} === 1'bx)) names = {names, " rgmii_tx"};
    if ((^{phy_mdc, phy_mdio, phy_reset_n} === 1'bx)) names = {names, " phy_management"};
    if ((^{sram_clk, sram_we_n, sram_ce_n} === 1'bx)) names = {names, " sram_control"};
    if ($isunknown(led_n)) names = {names, " led_n"};
    if ($isunknown(planted)) names = {names, " planted"};
    return names;
  endfunction

  function automatic void check_outputs();
    if (!outputs_armed || !$isunknown(control_outputs)) return;
    unknown_outputs++;
    if (unknown_outputs <= 10) report_error($sformatf("control output unknown:%s", unknown_names()));
  endfunction

  always @(control_outputs) check_outputs();
  always @(sram_a or sram_ce_n) begin
    if (outputs_armed && sram_ce_n === 1'b0 && $isunknown(sram_a)) begin
      unknown_outputs++;
      if (unknown_outputs <= 10) report_error($sformatf("SRAM address %b while selected", sram_a));
    end
  end

  // Measure clocks at the pins

  longint clock_edges [3] = '{0, 0, 0};
  longint clock_last_ps [3] = '{0, 0, 0};

  always @(posedge sram_clk) begin
    clock_edges[0]++;
    clock_last_ps[0] = $time;
  end

  always @(posedge rgmii_txc) begin
    clock_edges[1]++;
    clock_last_ps[1] = $time;
  end

  always @(posedge valve0_clk_p) begin
    clock_edges[2]++;
    clock_last_ps[2] = $time;
  end

  task automatic measure_clock(input string name, input int which, input real expected_mhz,
                               input real timeout_us, output bit ok);
    longint limit;
    longint first_edges;
    longint first_ps;
    real mhz;
    ok = 1'b0;
    limit = $time + longint'(timeout_us * 1.0e6);
    first_edges = clock_edges[which];
    while (clock_edges[which] == first_edges && $time < limit) #(100000);
    first_edges = clock_edges[which];
    first_ps = clock_last_ps[which];
    while (clock_edges[which] < first_edges + 200 && $time < limit) #(100000);
    if (clock_edges[which] < first_edges + 200) begin
      report_error($sformatf("%s not running within %0.1f us", name, timeout_us));
      return;
    end
    mhz = 1.0e6 * real'(clock_edges[which] - first_edges) / real'(clock_last_ps[which] - first_ps);
    checks++;
    if (mhz < expected_mhz * 0.999 || mhz > expected_mhz * 1.001) begin
      report_error($sformatf("%s at %0.4f MHz, expected %0.4f", name, mhz, expected_mhz));
      return;
    end
    $display("%0t ps tb_balasore: %s at %0.4f MHz", $time, name, mhz);
    ok = 1'b1;
  endtask

  // Forward valve frames

  int valve_errors_allowed [2] = '{0, 0};

  initial begin
    forever begin
      #(1000000);
      while (valve_board_0.frames.size() > 0) valves.check_frame(0, valve_board_0.frames.pop_front());
      while (valve_board_1.frames.size() > 0) valves.check_frame(1, valve_board_1.frames.pop_front());
    end
  end

  // Arm the scene
  // The cameras take the scene from the trigger after the LINE frame of the line before it.

  string case_directory = "";
  bit scene_loaded = 1'b0;
  logic [23:0] scene_first_line;
  longint scene_start_ps = 0;

  task automatic load_case(input string directory);
    case_directory = directory;
    camera_a.load_stimulus({directory, "/camera_a.hex"}, {directory, "/background_a.hex"});
    camera_b.load_stimulus({directory, "/camera_b.hex"}, {directory, "/background_b.hex"});
    valves.load(directory);
    scene_loaded = 1'b1;
  endtask

  function automatic bit line_after(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = a - b;
    return difference != 24'h0 && !difference[23];
  endfunction

  task automatic wait_line_frame(input logic [23:0] line, input real timeout_us, output bit ok);
    longint limit;
    limit = $time + longint'(timeout_us * 1.0e6);
    ok = 1'b0;
    while ($time < limit) begin
      if (valves.line_seen[0] && valves.last_line[0] == line) begin
        ok = 1'b1;
        return;
      end
      if (valves.line_seen[0] && line_after(valves.last_line[0], line)) begin
        report_error($sformatf("LINE frame %0d came before the testbench waited for line %0d",
                               valves.last_line[0], line));
        return;
      end
      #(1000000);
    end
    report_error($sformatf("no LINE frame %0d within %0.0f us", line, timeout_us));
  endtask

  task automatic arm_scene(input logic [23:0] first_line, input int lines);
    bit ok;
    if (!scene_loaded) $fatal(1, "tb_balasore: arm before files");
    wait_line_frame(first_line - 24'd1, 1.0e5, ok);
    if (!ok) return;
    camera_a.arm_scene();
    camera_b.arm_scene();
    @(posedge cam_a_cc_p[0]);
    scene_start_ps = $time;
    scene_first_line = first_line;
    valves.scene_start_ps = $time;
    valves.scene_first_line = first_line;
    valves.scene_started = 1'b1;
    $display("%0t ps tb_balasore: scene starts with the trigger of line %0d", $time, first_line);
  endtask

  task automatic wait_scene_line(input int index, input real timeout_us);
    bit ok;
    wait_line_frame(scene_first_line + 24'(index), timeout_us, ok);
  endtask

  // Run the script

  bit script_ended = 1'b0;
  bit stop_on_error = 1'b0;
  bit skipping = 1'b0;

  // Flush the log now and then, so that a runner sees the steps as they happen
  initial forever begin
    #(50000000);
    $fflush;
  end

  task automatic run_script(input string path);
    int fd;
    int line_number;
    string text;
    string command;
    string first;
    string second;
    string third;
    string fourth;
    string fifth;
    string sixth;
    bit ok;
    logic [31:0] value [3];
    int number;

    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb_balasore: cannot open script %s", path);
    line_number = 0;
    while ($fgets(text, fd) != 0) begin
      line_number++;
      command = token(text, 0);
      first = token(text, 1);
      second = token(text, 2);
      third = token(text, 3);
      fourth = token(text, 4);
      fifth = token(text, 5);
      sixth = token(text, 6);
      if (command.len() == 0 || command.substr(0, 0) == "#") continue;

      // Skip to the counters after a failed step
      // Every later step of the scene depends on the failed one, but the counters still show where the
      // board stands.
      if (stop_on_error && !skipping && errors + phy.errors > 0) begin
        $display("%0t ps tb_balasore: skipping from line %0d of %s to the counters after a failed step", $time,
                 line_number, path);
        skipping = 1'b1;
      end
      if (skipping && command != "counters" && command != "end") continue;

      // Set case and board
      if (command == "case") begin
        case_name = first;
        $display("%0t ps tb_balasore: case %s", $time, case_name);
      end else if (command == "stop_on_error") begin
        stop_on_error = 1'b1;
      end else if (command == "counters") begin
        phy.flush_writes();
        collect_stream();
        stop_on_error = 1'b0;
        skipping = 1'b0;
        $display("%0t ps tb_balasore: counters", $time);
      end else if (command == "files") begin
        load_case(first);
      end else if (command == "results") begin
        results.load(case_directory, first == "patches");
      end else if (command == "oscillators") begin
        oscillators.set_ppm(first.atoreal(), second.atoreal());
      end else if (command == "phy") begin
        phy.rx_ppm = first.atoreal();
      end else if (command == "camera") begin
        run_camera_command(first.atoi(), second, third, fourth, fifth, path,
                           line_number);
      end else if (command == "line_period") begin
        valves.line_period_cycles = first.atoi();

      // Check power-up and pins
      end else if (command == "power_up") begin
        power_up(first.atoreal());
      end else if (command == "triggers") begin
        count_triggers(first.atoi());
      end else if (command == "address") begin
        set_addresses(first, second, third, fourth);
      end else if (command == "ports") begin
        phy.command_port = first.atoi();
        phy.host_port = second.atoi();
        phy.stream_port = third.atoi();
      end else if (command == "scratch") begin
        phy.scratch_address = hex_value(first);
      end else if (command == "session") begin
        phy.session = first.atohex();
      end else if (command == "missing") begin
        report_error($sformatf("step cannot run: %s", text.substr(8, text.len() - 2)));
      end else if (command == "arp") begin
        phy.resolve_board(first.atoreal(), ok);
        expect_true(ok, "ARP request answered");

      // Send host commands
      end else if (command == "write") begin
        value[0] = first.atohex();
        value[1] = second.atohex();
        phy.queue_write(value[0], value[1]);
      end else if (command == "read") begin
        phy.flush_writes();
        value[0] = first.atohex();
        value[1] = second.atohex();
        value[2] = third.atohex();
        host_read(value[0], value[1], value[2], fourth, 1'b1);
      end else if (command == "read_error") begin
        phy.flush_writes();
        host_read_error(first.atohex(), second);
      end else if (command == "poll") begin
        phy.flush_writes();
        value[0] = first.atohex();
        value[1] = second.atohex();
        value[2] = third.atohex();
        host_poll(value[0], value[1], value[2], fourth.atoreal(), fifth);
      end else if (command == "flush") begin
        phy.flush_writes();
      end else if (command == "repeat") begin
        phy.flush_writes();
        phy.repeat_last(ok);
        expect_true(ok, "repeated command answered with the stored response");
      end else if (command == "open" || command == "restart") begin
        phy.flush_writes();
        open_session(hex_value(first), command);
      end else if (command == "check_slot") begin
        phy.flush_writes();
        check_slot(hex_value(first), hex_value(second));
      end else if (command == "malformed") begin
        phy.flush_writes();
        phy.send_malformed(ok);
        expect_true(ok, "malformed command answered FORMAT");
      end else if (command == "vector") begin
        phy.flush_writes();
        phy.play_vector(first);
      end else if (command == "stale") begin
        phy.flush_writes();
        phy.send_stale(ok);
        expect_true(ok, "command of a closed session not executed");
      end else if (command == "network") begin
        phy.flush_writes();
        phy.network_step(first, second, third, fourth, fifth, sixth);

      // Run the scene
      end else if (command == "arm") begin
        phy.flush_writes();
        number = first.atoi();
        arm_scene(24'(number), second.atoi());
      end else if (command == "line") begin
        phy.flush_writes();
        wait_scene_line(first.atoi(), second.atoreal());
      end else if (command == "wait_us") begin
        phy.flush_writes();
        #(longint'(first.atoreal() * 1.0e6));
      end else if (command == "core_reset") begin
        follow_core_reset(first);
      end else if (command == "no_command") begin
        valves.expect_no_command(first.atoi());
      end else if (command == "rxc_stop") begin
        fork
          stop_rxc(first.atoreal(), second.atoreal());
        join_none
      end else if (command == "drain") begin
        phy.flush_writes();
        drain(first.atoreal());
      end else if (command == "figures") begin
        report_figures(first.atoreal(), second.atoreal(), third.atoreal());
      end else if (command == "sram_delay") begin
        set_sram_delay(first.atoi());
      end else if (command == "end") begin
        phy.flush_writes();
        script_ended = 1'b1;
        break;
      end else begin
        $fatal(1, "tb_balasore: unparsed line %0d of %s: %s", line_number, path, text);
      end
    end
    $fclose(fd);
  endtask

  task automatic run_camera_command(input int view, input string what, input string first, input string second,
                                    input string third, input string path, input int line_number);
    int lane;
    if (view != 0 && view != 1) $fatal(1, "tb_balasore: camera %0d on line %0d of %s", view, line_number, path);
    if (what == "frequency") begin
      if (view == 0) camera_a.set_frequency(first.atoreal(), second.atoreal(), third.atoreal());
      else camera_b.set_frequency(first.atoreal(), second.atoreal(), third.atoreal());
    end else if (what == "skew") begin
      lane = first.atoi();
      if (view == 0) camera_a.set_lane_skew(2'(lane), second.atoreal());
      else camera_b.set_lane_skew(2'(lane), second.atoreal());
    end else if (what == "disconnect") begin
      if (view == 0) camera_a.disconnect();
      else camera_b.disconnect();
    end else if (what == "connect") begin
      if (view == 0) camera_a.connect();
      else camera_b.connect();
    end else if (what == "reconnect") begin
      if (view == 0) camera_a.reconnect_lines = first.atoi();
      else camera_b.reconnect_lines = first.atoi();
    end else if (what == "serial") begin
      if (view == 0) camera_a.serial_step(first, second);
      else camera_b.serial_step(first, second);
    end else if (what == "loss") begin
      if (first != "stop" && first != "pull")
        $fatal(1, "tb_balasore: camera loss is stop or pull on line %0d of %s", line_number, path);
      if (view == 0) camera_a.set_loss_kind(first == "stop");
      else camera_b.set_loss_kind(first == "stop");
    end else if (what == "return_skew") begin
      lane = first.atoi();
      if (view == 0) camera_a.set_return_skew(2'(lane), second.atoreal());
      else camera_b.set_return_skew(2'(lane), second.atoreal());
    end else if (what == "lock_time") begin
      set_lock_time(view, longint'(first.atoreal() * 1000.0));
    end else if (what == "relock") begin
      check_relock(view, first.atoreal());
    end else begin
      $fatal(1, "tb_balasore: unparsed camera command on line %0d of %s", line_number, path);
    end
  endtask

  // Set a camera PLL's lock time
  // The release lost-clock cases run the camera PLL models at the data sheet's longest lock time,
  // while every other case keeps the short time of the build.
  task automatic set_lock_time(input int view, input longint lock_ps);
    if (view == 0) dut.board.cam_a_pll.lock_time_ps = lock_ps;
    else dut.board.cam_b_pll.lock_time_ps = lock_ps;
    $display("%0t ps tb_balasore: camera %s PLL locks after %0.3f ms of input", $time, view == 0 ? "A" : "B",
             real'(lock_ps) / 1.0e9);
  endtask

  // Measure each camera's relock
  // A relock counts from the camera clock's return at the pins to the receiver's lock, in line
  // periods of the trigger.
  longint return_seen_ps [2] = '{0, 0};
  longint relocked_ps [2] = '{0, 0};
  int returns_seen [2] = '{0, 0};
  int relocks [2] = '{0, 0};
  int global_resets = 0;

  always @(camera_a.returns) begin
    if ($time > 0) begin
      return_seen_ps[0] = camera_a.return_ps;
      returns_seen[0]++;
      $display("%0t ps tb_balasore: camera A clock back at the pins", $time);
    end
  end

  always @(camera_b.returns) begin
    if ($time > 0) begin
      return_seen_ps[1] = camera_b.return_ps;
      returns_seen[1]++;
      $display("%0t ps tb_balasore: camera B clock back at the pins", $time);
    end
  end

  always @(posedge dut.core.camera_a.locked) note_relock(0);
  always @(posedge dut.core.camera_b.locked) note_relock(1);

  function automatic void note_relock(input int view);
    relocked_ps[view] = $time;
    relocks[view]++;
    if (returns_seen[view] > 0)
      $display("%0t ps tb_balasore: camera %s receiver locked %0.1f lines after its clock came back", $time,
               view == 0 ? "A" : "B", line_periods($time - return_seen_ps[view]));
  endfunction

  always @(posedge dut.core.power_on) if (outputs_armed) global_resets++;

  function automatic real line_periods(input longint span_ps);
    return real'(span_ps) / (real'(valves.line_period_cycles) * valves.core_period_ps());
  endfunction

  task automatic check_relock(input int view, input real limit_lines);
    string name;
    real lines;
    name = view == 0 ? "A" : "B";
    checks++;
    if (returns_seen[view] == 0) begin
      report_error($sformatf("camera %s clock never came back", name));
      return;
    end
    if (relocked_ps[view] < return_seen_ps[view]) begin
      report_error($sformatf("camera %s not locked %0.1f lines after its clock came back", name,
                             line_periods($time - return_seen_ps[view])));
      return;
    end
    lines = line_periods(relocked_ps[view] - return_seen_ps[view]);
    expect_true(lines <= limit_lines, $sformatf("camera %s relocked %0.1f lines after its clock came back, limit %0.0f",
                                                name, lines, limit_lines));
    expect_true(global_resets == 0, $sformatf("no power-on reset since power-up (%0d seen)", global_resets));
  endtask

  // Stop RXC
  // The PHY's receive clock is held low at the FPGA pin from a little after the step, so that the
  // command that follows is on the wire, and it goes unanswered until RXC returns.
  task automatic stop_rxc(input real duration_us, input real delay_us);
    #(longint'(delay_us * 1.0e6));
    $display("%0t ps tb_balasore: RXC stopped for %0.1f us", $time, duration_us);
    force rgmii_rxc = 1'b0;
    #(longint'(duration_us * 1.0e6));
    release rgmii_rxc;
    $display("%0t ps tb_balasore: RXC running again", $time);
  endtask

  // Check the power-up
  task automatic power_up(input real timeout_us);
    bit ok;
    measure_clock("SRAM clock", 0, 150.0, timeout_us, ok);
    measure_clock("RGMII transmit clock", 1, 125.0, timeout_us, ok);
    measure_clock("valve link 0 bit clock", 2, 30.0, timeout_us, ok);
    #(2000000);
    outputs_armed = 1'b1;
    check_outputs();
    expect_true(unknown_outputs == 0, "control outputs known after the power-on reset");
  endtask

  // Count triggers and LINE frames
  task automatic count_triggers(input int count);
    int first;
    int frames [2];
    first = valves.triggers;
    frames[0] = valves.line_frames[0];
    frames[1] = valves.line_frames[1];
    while (valves.triggers < first + count + 1) #(1000000);
    #(20000000);
    expect_true(valves.line_frames[0] - frames[0] >= count && valves.line_frames[1] - frames[1] >= count,
                $sformatf("%0d triggers with %0d and %0d LINE frames", count, valves.line_frames[0] - frames[0],
                          valves.line_frames[1] - frames[1]));
    expect_true(valves.period_errors == 0, "trigger period");
  endtask

  task automatic set_addresses(input string host_mac, input string host_ip, input string board_mac,
                               input string board_ip);
    logic [47:0] mac;
    void'($sscanf(host_mac, "%h", mac));
    phy.host_mac = mac;
    void'($sscanf(board_mac, "%h", mac));
    phy.board_mac = mac;
    phy.host_ip = host_ip.atohex();
    phy.board_ip = board_ip.atohex();
  endtask

  task automatic host_read(input logic [31:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string name, input bit report);
    logic [31:0] data;
    logic [7:0] status;
    bit answered;
    phy.register_read(address, data, status, answered);
    checks++;
    if (!answered) report_error($sformatf("%s (%h) read got no response", name, address));
    else if (status != STATUS_OK) report_error($sformatf("%s (%h) read answered status %0d", name, address, status));
    else if ((data & mask) != (expected & mask))
      report_error($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, data, expected, mask));
    else if (report) $display("%0t ps tb_balasore: ok %s = %h", $time, name, data);
  endtask

  task automatic host_read_error(input logic [31:0] address, input string name);
    logic [31:0] data;
    logic [7:0] status;
    bit answered;
    phy.register_read(address, data, status, answered);
    expect_true(answered && status == STATUS_BUS_ERROR,
                $sformatf("%s (%h) answers BUS_ERROR (status %0d)", name, address, status));
  endtask

  task automatic host_poll(input logic [31:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input real timeout_us, input string name);
    logic [31:0] data;
    logic [7:0] status;
    bit answered;
    longint start;
    start = $time;
    forever begin
      phy.register_read(address, data, status, answered);
      if (answered && status == STATUS_OK && (data & mask) == (expected & mask)) begin
        checks++;
        $display("%0t ps tb_balasore: ok %s = %h after %0.1f us", $time, name, data, real'($time - start) / 1.0e6);
        return;
      end
      if (real'($time - start) > timeout_us * 1.0e6) begin
        checks++;
        report_error($sformatf("%s (%h) reads %h with status %0d, not %h under mask %h, within %0.0f us", name,
                               address, data, status, expected, mask, timeout_us));
        return;
      end
      #(20000000);
    end
  endtask

  // Check the ring slot of the current line
  // The expected files take slot = line mod 760, which holds from the first trigger after power-on.
  task automatic check_slot(input logic [31:0] line_address, input logic [31:0] slot_address);
    logic [31:0] line [2];
    logic [31:0] slot;
    logic [7:0] status;
    bit answered;
    for (int attempt = 0; attempt < 3; attempt++) begin
      phy.register_read(line_address, line[0], status, answered);
      phy.register_read(slot_address, slot, status, answered);
      phy.register_read(line_address, line[1], status, answered);
      if (answered && status == STATUS_OK && line[0] == line[1]) break;
    end
    expect_true(answered && line[0] == line[1] && slot == line[0] % 760,
                $sformatf("line %0d in ring slot %0d", line[0], slot));
  endtask

  task automatic open_session(input logic [31:0] expected, input string what);
    logic [31:0] board_id;
    bit ok;
    if (what == "restart") phy.restart_session(board_id, ok);
    else phy.open_session(board_id, ok);
    expect_true(ok && board_id == expected, $sformatf("session %h opened with BOARD_ID %h", phy.session, board_id));
  endtask

  // Follow a core reset
  // A core reset can cut the frame in progress on each link, and the core control numbers the jobs
  // after it from 0 again, as the model does. The script gives the number of expected jobs before
  // the reset, or without it the records that arrived stand for them.
  task automatic follow_core_reset(input string offset);
    valve_errors_allowed[0]++;
    valve_errors_allowed[1]++;
    valves.line_seen[0] = 1'b0;
    valves.line_seen[1] = 1'b0;
    collect_stream();
    results.job_offset = (offset.len() > 0) ? offset.atoi() : results.result_records;
    valves.job_offset = results.job_offset;
    $display("%0t ps tb_balasore: jobs after the core reset are numbered from job %0d", $time, results.job_offset);
  endtask

  // Pass finished records on
  function automatic void collect_stream();
    int stream;
    int length;
    while (phy.stream_words.size() > 0) begin
      stream = int'(phy.stream_words.pop_front());
      length = int'(phy.stream_words.pop_front());
      for (int i = 0; i < length; i++) results.push_word(stream, phy.stream_words.pop_front());
    end
  endfunction

  // Drain commands and records
  task automatic drain(input real timeout_us);
    longint limit;
    bit done;
    limit = $time + longint'(timeout_us * 1.0e6);
    forever begin
      collect_stream();
      done = 1'b1;
      for (int j = 0; j < valves.jobs; j++)
        for (int link = 0; link < 2; link++)
          if (valves.command_due(j, link) && valves.command_count[2 * j + link] == 0) done = 1'b0;
      if (results.jobs > 0 && results.result_records < results.jobs) done = 1'b0;
      if (results.patches_expected && results.patch_records < results.patches) done = 1'b0;
      if (done || $time >= limit) break;
      #(10000000);
    end
    #(5000000);
    collect_stream();
  endtask

  // Set the SRAM board delay
  // The read data reaches the FPGA pins this much after the SRAM drives it. A case sets it before the
  // power-up, ahead of the first read.
  task automatic set_sram_delay(input int delay_ps);
    sram.board_delay_ps = longint'(delay_ps);
    $display("%0t ps tb_balasore: SRAM read data %0d ps behind the SRAM clock at the pins", $time, delay_ps);
  endtask

  // Probe the core for the load figures
  // These monitors only read the design. Handshakes are sampled at the falling core clock edge, where
  // every register of the rising edge has settled.
  longint longest_read_ps = 0;
  longint reads_returned = 0;
  longint classify_started_ps = 0;
  bit classify_pending = 1'b0;
  longint longest_classify_ps = 0;
  longint classifications = 0;
  longint last_classify_done_ps = 0;
  longint classify_busy_ps = 0;
  longint classify_busy_since_ps = 0;

  // Keep one queue of read times a view in its own block, because Icarus takes no array of queues
  wire [1:0] cutter_reset = {dut.core.cutter_b.reset, dut.core.cutter_a.reset};

  for (genvar view = 0; view < 2; view++) begin : read_timing
    longint issued_ps [$];

    always @(negedge dut.core.core_clock) begin
      if (cutter_reset[view] || dut.core.sram_aborted[view]) begin
        issued_ps.delete();
      end else begin
        if (dut.core.return_valid[view] && dut.core.return_ready[view] && issued_ps.size() > 0) begin
          longest_read_ps = max_time(longest_read_ps, $time - issued_ps.pop_front());
          reads_returned++;
        end
        if (dut.core.request_valid[view] && dut.core.request_ready[view]) issued_ps.push_back($time);
      end
    end
  end

  always @(negedge dut.core.core_clock) begin
    if (dut.core.classifier.reset) begin
      classify_pending = 1'b0;
    end else begin
      if (dut.core.classify_done && classify_pending) begin
        longest_classify_ps = max_time(longest_classify_ps, $time - classify_started_ps);
        last_classify_done_ps = $time;
        classifications++;
        classify_pending = 1'b0;
      end
      if (dut.core.classify_start) begin
        classify_started_ps = $time;
        classify_pending = 1'b1;
      end
    end
  end

  always @(dut.core.classify_busy) begin
    if (dut.core.classify_busy === 1'b1) classify_busy_since_ps = $time;
    else if (classify_busy_since_ps != 0) classify_busy_ps += $time - classify_busy_since_ps;
  end

  function automatic longint max_time(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  // Report the load figures against their limits
  // Decision latency counts from the trigger of the object's last line, 480,000 core cycles before
  // its deadline, to the first bit of its command on the valve pin.
  task automatic report_figures(input real latency_limit_us, input real read_limit_us, input real service_limit);
    real period_ps;
    real latency_ps;
    real worst_latency_ps;
    real window_ps;
    real service_cycles;
    int decided;
    int worst_job;
    bit complete;
    period_ps = valves.core_period_ps();
    worst_latency_ps = 0.0;
    worst_job = -1;
    decided = 0;
    for (int j = 0; j < valves.jobs; j++) begin
      complete = 1'b1;
      for (int link = 0; link < 2; link++) begin
        if (!valves.mask_covers(j, link)) continue;
        if (valves.command_count[2 * j + link] != 1) begin
          complete = 1'b0;
          continue;
        end
        latency_ps = real'(valves.command_arrival[2 * j + link] - valves.scene_start_ps)
                   - (real'(valves.expected_deadline[j]) - 480000.0) * period_ps;
        if (valves.expected_deadline[j] != 0 && latency_ps > worst_latency_ps) begin
          worst_latency_ps = latency_ps;
          worst_job = j;
        end
      end
      if (complete) decided++;
    end
    window_ps = real'(last_classify_done_ps - scene_start_ps);
    service_cycles = real'(longest_classify_ps) / period_ps;
    $display("%0t ps tb_balasore: figures: %0d of %0d jobs decided, %0d result records", $time, decided,
             valves.jobs, results.result_records);
    $display("%0t ps tb_balasore: figures: worst decision latency %0.3f ms (job %0d), limit %0.3f ms", $time,
             worst_latency_ps / 1.0e9, worst_job, latency_limit_us / 1.0e3);
    $display("%0t ps tb_balasore: figures: longest SRAM read wait %0.3f us over %0d reads, limit %0.3f ms", $time,
             real'(longest_read_ps) / 1.0e6, reads_returned, read_limit_us / 1.0e3);
    $display("%0t ps tb_balasore: figures: classifier busy %0.1f%% of %0.3f ms, %0d jobs, longest %0.0f cycles, limit %0.0f",
             $time, window_ps > 0.0 ? 100.0 * real'(classify_busy_ps) / window_ps : 0.0, window_ps / 1.0e9,
             classifications, service_cycles, service_limit);
    $display("%0t ps tb_balasore: figures: DQ input delay at %0d taps, SRAM read data %0d ps behind its clock", $time,
             dut.board.sram.delay_taps, sram.board_delay_ps);
    expect_true(decided == valves.jobs, $sformatf("every one of %0d jobs decided once on each of its links", valves.jobs));
    expect_true(worst_latency_ps <= latency_limit_us * 1.0e6, "every decision within the latency limit");
    expect_true(real'(longest_read_ps) < read_limit_us * 1.0e6, "every SRAM read returned within its limit");
    expect_true(service_cycles <= service_limit, "every classification within the service bound");
  endtask

  // Run and report

  initial begin
    string script;
    int failed;
    int total;
    if (!$value$plusargs("script=%s", script)) $fatal(1, "tb_balasore: give +script=<file>");
    $display("%0t ps tb_balasore: script %s", $time, script);
    run_script(script);

    // Add up every checker
    collect_stream();
    valves.finish();
    results.finish();
    if (phy.response_lengths.size() != 0) begin
      errors++;
      $display("%0t ps tb_balasore: ERROR %0d responses from the board were never claimed", $time,
               phy.response_lengths.size());
    end
    for (int stream = 0; stream < 2; stream++) begin
      if (phy.records_dropped[stream] != 0) begin
        errors++;
        $display("%0t ps tb_balasore: ERROR stream %0d reports %0d records dropped on the board", $time, stream + 1,
                 phy.records_dropped[stream]);
      end
    end
    total = checks + valves.checks + results.checks + phy.vector_checks;
    failed = errors + valves.errors + results.errors + phy.errors + sram.errors + camera_a.errors
           + camera_b.errors + unknown_outputs;
    failed += (valve_board_0.errors > valve_errors_allowed[0]) ? valve_board_0.errors - valve_errors_allowed[0] : 0;
    failed += (valve_board_1.errors > valve_errors_allowed[1]) ? valve_board_1.errors - valve_errors_allowed[1] : 0;
    $display("%0t ps tb_balasore: %0d checks; errors: testbench %0d, valves %0d, results %0d, host %0d, SRAM %0d, cameras %0d and %0d, valve boards %0d and %0d, unknown outputs %0d",
             $time, total, errors, valves.errors, results.errors, phy.errors, sram.errors, camera_a.errors,
             camera_b.errors, valve_board_0.errors, valve_board_1.errors, unknown_outputs);
    if (!script_ended) begin
      failed++;
      $display("%0t ps tb_balasore: ERROR script %s has no end line", $time, script);
    end
    if (total == 0) begin
      failed++;
      $display("%0t ps tb_balasore: ERROR no check ran", $time);
    end
    if (failed == 0) $display("PASS %s", case_name);
    else $display("FAIL %s: %0d errors", case_name, failed);
    $finish;
  end

  // Limit the simulated time
  initial begin
    real limit_ms;
    if (!$value$plusargs("timeout_ms=%f", limit_ms)) limit_ms = 100.0;
    #(longint'(limit_ms * 1.0e9));
    $display("FAIL %s: time-out after %0.1f ms of simulated time", case_name, limit_ms);
    $finish;
  end

endmodule
