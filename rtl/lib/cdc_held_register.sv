// Held-register crossing for slow values

module cdc_held_register #(
  parameter int WIDTH = 32
) (
  input  logic             source_clock,
  input  logic             source_reset,
  input  logic             source_write,
  input  logic [WIDTH-1:0] source_value,
  output logic             source_ready,
  input  logic             target_clock,
  input  logic             target_reset,
  output logic             target_update,
  output logic [WIDTH-1:0] target_value
);

  // Each side takes its own reset and the other side's through a copy at its
  // own clock, so that source_ready, the update and the value change only at
  // its clock edges. The source refuses writes while it sees either side in
  // reset. The target is cleared by its own reset only: the value, the
  // toggle and the target's chain sit on no reset, so a write that the source
  // took is delivered whatever the source's reset does afterwards, and a reset
  // never flips the toggle, so it never produces an update that no write
  // caused.
  logic source_local_reset, source_peer_reset, target_local_reset;
  logic source_side_reset;

  cdc_peer_reset source_local (
    .clock(source_clock), .peer_reset(source_reset), .reset(source_local_reset)
  );
  cdc_peer_reset source_peer (
    .clock(source_clock), .peer_reset(target_reset), .reset(source_peer_reset)
  );
  cdc_peer_reset target_local (
    .clock(target_clock), .peer_reset(target_reset), .reset(target_local_reset)
  );

  assign source_side_reset = source_local_reset | source_peer_reset;
  assign source_ready = !source_side_reset;

  // The value register changes only with a write, and the caller writes at
  // most once per seven target clocks, so the target samples stable bits.
  // The toggle and the chain start at 0 from the configuration.
  /* verilator lint_off PROCASSINIT */
  logic [WIDTH-1:0] held;
  logic source_toggle = 1'b0;
  (* async_reg = "true" *) logic [4:0] target_chain = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge source_clock) begin
    if (source_write && source_ready) begin
      held <= source_value;
      source_toggle <= !source_toggle;
    end
  end

  always_ff @(posedge target_clock)
    target_chain <= {target_chain[3:0], source_toggle};

  always_ff @(posedge target_clock) begin
    if (target_local_reset) begin
      target_value <= '0;
      target_update <= 1'b0;
    end else begin
      target_update <= target_chain[4] ^ target_chain[3];
      if (target_chain[4] ^ target_chain[3])
        target_value <= held;
    end
  end

endmodule
