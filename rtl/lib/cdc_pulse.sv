// Pulse crossing by toggle

module cdc_pulse (
  input  logic source_clock,
  input  logic source_reset,
  input  logic source_pulse,
  output logic source_ready,
  input  logic target_clock,
  input  logic target_reset,
  output logic target_pulse
);

  // Hold both sides cleared while either is in reset, so a reset never leaves a
  // toggle at 1 that the other side would take for a pulse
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

  logic source_toggle;
  (* async_reg = "true" *) logic [4:0] target_chain;

  always_ff @(posedge source_clock or posedge source_side_reset) begin
    if (source_side_reset)
      source_toggle <= 1'b0;
    else if (source_pulse)
      source_toggle <= !source_toggle;
  end

  always_ff @(posedge target_clock or posedge target_side_reset) begin
    if (target_side_reset)
      target_chain <= '0;
    else
      target_chain <= {target_chain[3:0], source_toggle};
  end

  assign target_pulse = target_chain[4] ^ target_chain[3];

endmodule
