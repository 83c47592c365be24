// Peer reset synchronizer

// Another domain's reset as this clock sees it: asserts and releases at this
// clock's edges only, STAGES clocks after its input changes, so the registers
// that it clears change at an edge like any other signal of this domain and
// the logic behind them, which keeps its state, never sees them change in
// mid-cycle. The input must come straight from a register of the other domain.
module cdc_peer_reset #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic peer_reset,
  output logic reset
);

  // Start asserted, so that nothing leaves reset before the input is seen
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0] peer_chain = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock)
    peer_chain <= {peer_chain[STAGES-2:0], peer_reset};

  assign reset = peer_chain[STAGES-1];

endmodule
