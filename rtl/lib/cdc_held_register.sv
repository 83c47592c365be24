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

  // Hold both sides cleared while either is in reset, so that a reset never
  // produces an update that no write caused
  logic source_peer_reset, target_peer_reset;
  logic source_side_reset, target_side_reset;

  cdc_peer_reset source_peer (
    .clock(source_clock), .peer_reset(target_reset), .reset(source_peer_reset)
  );
  cdc_peer_reset target_peer (
    .clock(target_clock), .peer_reset(source_reset), .reset(target_peer_reset)
  );

  assign source_side_reset = source_reset | source_peer_reset;
  assign target_side_reset = target_reset | target_peer_reset;
  assign source_ready = !source_side_reset;

  // The value register changes only with a write, and the caller writes at
  // most once per seven target clocks, so the target samples stable bits. It
  // has no reset, because a reset in the middle of the target's sample would
  // hand it a mixed value. The toggle, cleared with the source, crosses
  // through two registers more than the source's reset, so the target never
  // takes a cleared toggle for an update.
  logic [WIDTH-1:0] held;
  logic source_toggle;
  (* async_reg = "true" *) logic [4:0] target_chain;

  always_ff @(posedge source_clock) begin
    if (source_write)
      held <= source_value;
  end

  always_ff @(posedge source_clock or posedge source_side_reset) begin
    if (source_side_reset)
      source_toggle <= 1'b0;
    else if (source_write)
      source_toggle <= !source_toggle;
  end

  always_ff @(posedge target_clock or posedge target_side_reset) begin
    if (target_side_reset) begin
      target_chain <= '0;
      target_value <= '0;
      target_update <= 1'b0;
    end else begin
      target_chain <= {target_chain[3:0], source_toggle};
      target_update <= target_chain[4] ^ target_chain[3];
      if (target_chain[4] ^ target_chain[3])
        target_value <= held;
    end
  end

endmodule
