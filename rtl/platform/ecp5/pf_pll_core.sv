// Core PLL

module pf_pll_core #(
  parameter int LOCK_TIME_NS = 0,
  parameter int SRAM_CLK_PHASE_STEPS = 16
) (
  input  logic clk_in,
  output logic sram_clk,
  output logic sram_clk_out,
  output logic core_clk,
  output logic locked
);

  logic feedback;
  logic sram_clk_pll;

  // Run the VCO at 600 MHz from 25 MHz
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "150", FREQUENCY_PIN_CLKOS = "150", FREQUENCY_PIN_CLKOS2 = "120" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (6),
    .FEEDBK_PATH     ("INT_OP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (4),
    .CLKOS_CPHASE    (3 + SRAM_CLK_PHASE_STEPS / 8),
    .CLKOS_FPHASE    (SRAM_CLK_PHASE_STEPS % 8),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (5),
    .CLKOS2_CPHASE   (4),
    .CLKOS2_FPHASE   (0)
  ) pll (
    .CLKI         (clk_in),
    .CLKFB        (feedback),
    .CLKINTFB     (feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sram_clk),
    .CLKOS        (sram_clk_pll),
    .CLKOS2       (core_clk),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // Buffer this clock with its own DCCA. nextpnr gives each promoted clock the
  // lowest free global, and only globals 0 to 7 reach block RAM clocks, so a
  // clock with only register loads that is routed first can leave the core clock
  // without a global. Instantiated DCCAs are routed after the promoted ones.
  DCCA sram_clk_out_buffer (
    .CLKI (sram_clk_pll),
    .CE   (1'b1),
    .CLKO (sram_clk_out)
  );

endmodule
