// Reset synchronizer

// A domain's own reset: asserts at once, also without a clock, and releases
// after STAGES clocks, so every register of the domain is cleared together
module cdc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic async_reset,
  output logic reset
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clock or posedge async_reset) begin
    if (async_reset)
      chain <= '1;
    else
      chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign reset = chain[STAGES-1];

endmodule
