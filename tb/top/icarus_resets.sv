// Domain resets of the four-state run

`timescale 1ps/1ps

module icarus_resets;

  localparam int DOMAINS = 6;
  localparam longint PLANT_PS = 64'd1_000_000;
  localparam longint HOST_STOP_PS = 64'd2_000_000;
  localparam longint HOST_DELAY_PS = 64'd20_000_000;

  string names [DOMAINS] = '{"cam_a", "cam_b", "sram", "core", "host", "rx"};

  wire [DOMAINS-1:0] domain_reset = {tb_balasore.dut.core.host.rx_reset, tb_balasore.dut.core.host_reset,
                                     tb_balasore.dut.core.core_reset, tb_balasore.dut.core.sram_reset,
                                     tb_balasore.dut.core.cam_b_reset, tb_balasore.dut.core.cam_a_reset};

  bit plant = 1'b0;
  bit asserted [DOMAINS];
  int released [DOMAINS];
  int planted_caught [DOMAINS];

  initial begin
    plant = $test$plusargs("plant_unknown_each_reset");
    for (int d = 0; d < DOMAINS; d++) begin
      asserted[d] = 1'b0;
      released[d] = 0;
      planted_caught[d] = 0;
    end
  end

  // Plant an unknown bit at power-up and clear it once the outputs are checked
  initial begin
    if (plant) begin
      tb_balasore.planted = 1'bx;
      wait (tb_balasore.outputs_armed);
      #(PLANT_PS);
      tb_balasore.planted = 1'b0;
      $display("%0t ps icarus_resets: unknown planted at power-up, %0d unknown control outputs seen", $time,
               tb_balasore.unknown_outputs);
    end
  end

  // Plant an unknown bit for a while after a domain's reset ends
  task automatic plant_after(input int d);
    int seen_before;
    seen_before = tb_balasore.unknown_outputs;
    tb_balasore.planted = 1'bx;
    #(PLANT_PS);
    tb_balasore.planted = 1'b0;
    planted_caught[d] = tb_balasore.unknown_outputs - seen_before;
    $display("%0t ps icarus_resets: unknown planted after the %s reset, %0d unknown control outputs seen",
             $time, names[d], planted_caught[d]);
  endtask

  // Follow each domain's reset once the outputs are checked
  // A reset that began before the outputs were armed is the power-up one, so only a reset asserted
  // later counts.
  for (genvar d = 0; d < DOMAINS; d++) begin : watch
    always @(posedge domain_reset[d]) begin
      if (tb_balasore.outputs_armed) begin
        asserted[d] = 1'b1;
        $display("%0t ps icarus_resets: %s reset asserted", $time, names[d]);
      end
    end

    always @(negedge domain_reset[d]) begin
      if (asserted[d]) begin
        asserted[d] = 1'b0;
        released[d]++;
        $display("%0t ps icarus_resets: %s reset released, %0d unknown control outputs so far", $time,
                 names[d], tb_balasore.unknown_outputs);
        if (plant && released[d] == 1) plant_after(d);
      end
    end
  end

  // Reset the host domain through a power-on reset
  // The host domain has no reset of its own, so the host oscillator is held low until its PLL
  // drops lock, some time after the rx domain's reset has ended.
  initial begin
    wait (released[5] > 0);
    #(HOST_DELAY_PS);
    $display("%0t ps icarus_resets: host oscillator stopped for %0d ns", $time, HOST_STOP_PS / 1000);
    force tb_balasore.clk_host_osc = 1'b0;
    wait (domain_reset[4]);
    follow_power_on_reset();
    #(HOST_STOP_PS);
    release tb_balasore.clk_host_osc;
  end

  // Let the checkers follow the restart of the whole board
  // Every domain starts again, so each valve link may cut one frame short, one trigger period
  // spans the reset, and the board's IPv4 identification starts from its initial value.
  task automatic follow_power_on_reset();
    tb_balasore.valve_errors_allowed[0]++;
    tb_balasore.valve_errors_allowed[1]++;
    tb_balasore.valves.line_seen[0] = 1'b0;
    tb_balasore.valves.line_seen[1] = 1'b0;
    tb_balasore.valves.last_trigger_ps = 0;
    tb_balasore.phy.identification_seen = 1'b0;
    $display("%0t ps icarus_resets: checkers follow the power-on reset", $time);
  endtask

  // Report every domain at the end
  final begin
    for (int d = 0; d < DOMAINS; d++)
      $display("icarus_resets: %s released %0d times after power-up", names[d], released[d]);
  end

endmodule
