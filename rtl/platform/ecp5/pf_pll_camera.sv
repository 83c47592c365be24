// Camera PLL, edge clock and divider

module pf_pll_camera #(
  parameter int LOCK_TIME_NS = 0,
  parameter int REF60_PHASE_STEPS = 0,
  parameter int unsigned SEED = 0
) (
  input  logic clk_in,
  input  logic rst,
  input  logic phase_step,
  input  logic phase_dir,
  input  logic alignwd,
  output logic eclk,
  output logic sclk,
  output logic ref60,
  output logic locked
);

  logic clkop;
  logic feedback;
  logic pll_lock;
  logic eclk_stop;
  logic divider_reset;

  // Run the VCO at 420 MHz for 210 MHz eclk and 60 MHz ref60
  // The loop closes through CLKOS3, so phase steps of CLKOP neither move ref60 nor unlock the PLL.
  (* FREQUENCY_PIN_CLKI = "60", FREQUENCY_PIN_CLKOP = "210", FREQUENCY_PIN_CLKOS = "60" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("ENABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (1),
    .FEEDBK_PATH     ("INT_OS3"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (1),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (7),
    .CLKOS_CPHASE    (6 + REF60_PHASE_STEPS / 8),
    .CLKOS_FPHASE    (REF60_PHASE_STEPS % 8),
    .CLKOS3_ENABLE   ("ENABLED"),
    .CLKOS3_DIV      (7),
    .CLKOS3_CPHASE   (6),
    .CLKOS3_FPHASE   (0)
  ) pll (
    .CLKI         (clk_in),
    .CLKFB        (feedback),
    .CLKINTFB     (feedback),
    .PHASESEL1    (1'b1),
    .PHASESEL0    (1'b1),
    .PHASEDIR     (~phase_dir),
    .PHASESTEP    (phase_step),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (rst),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clkop),
    .CLKOS        (ref60),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // Edge clock and divide by 3.5
  ECLKSYNCB edge_sync (
    .ECLKI (clkop),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(
    .DIV ("3.5")
  ) divider (
    .CLKI    (eclk),
    .RST     (divider_reset),
    .ALIGNWD (alignwd),
    .CDIVX   (sclk)
  );

  // Restart the divider and gearboxes with the edge clock stopped
  // ref60 keeps running while STOP holds the edge clock, so it paces the sequence.
  logic       start_reset;
  logic [1:0] lock_sync;
  logic [4:0] start_count;

  assign start_reset = rst | ~pll_lock;

  always_ff @(posedge ref60 or posedge start_reset) begin
    if (start_reset) begin
      lock_sync   <= '0;
      start_count <= '0;
    end else begin
      lock_sync <= {lock_sync[0], 1'b1};
      if (lock_sync[1] && start_count != 5'd31)
        start_count <= start_count + 5'd1;
    end
  end

  // Register the phases of the sequence. A decode of the count can glitch when
  // several bits change, and STOP, the divider reset and the lane resets are
  // asynchronous, as is the core clock that samples locked.
  always_ff @(posedge ref60 or posedge start_reset) begin
    if (start_reset) begin
      eclk_stop     <= 1'b1;
      divider_reset <= 1'b1;
      locked        <= 1'b0;
    end else begin
      eclk_stop     <= start_count < 5'd24;
      divider_reset <= start_count < 5'd8;
      locked        <= start_count >= 5'd8;
    end
  end

endmodule
