// RGMII receive pins

module pf_rgmii_rx (
  input  logic       rxc,
  input  logic [3:0] rxd,
  input  logic       rx_ctl,
  output logic       rx_clk,
  output logic [7:0] data,
  output logic [1:0] ctl
);

  logic [4:0] pins;
  logic [4:0] delayed;
  logic [4:0] rise;
  logic [4:0] fall;

  // Buffer this clock with its own DCCA. nextpnr gives each promoted clock the
  // lowest free global, and only globals 0 to 7 reach block RAM clocks, so a
  // clock with only register loads that is routed first can leave the core clock
  // without a global. Instantiated DCCAs are routed after the promoted ones.
  DCCA rx_clk_buffer (
    .CLKI (rxc),
    .CE   (1'b1),
    .CLKO (rx_clk)
  );

  assign pins = {rx_ctl, rxd};

  // Delay each pin by the clock insertion, then capture both edges. The value is
  // given explicitly because the front end writes DEL_VALUE 0 into the netlist and
  // the packer then ignores the SCLK_CENTERED mode's own 39 taps.
  for (genvar i = 0; i < 5; i++) begin : gen_pin
    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (39)
    ) insertion (
      .A (pins[i]),
      .Z (delayed[i])
    );

    IDDRX1F capture (
      .D    (delayed[i]),
      .SCLK (rx_clk),
      .RST  (1'b0),
      .Q0   (rise[i]),
      .Q1   (fall[i])
    );
  end

  assign data = {fall[3:0], rise[3:0]};
  assign ctl  = {fall[4], rise[4]};

endmodule
