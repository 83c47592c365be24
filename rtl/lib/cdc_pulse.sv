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

  // Refuse pulses while either side is in reset. Each side takes the resets
  // through copies at its own clock, so that source_ready and the pulse
  // change only at its clock edges, also when its own reset asserts in
  // mid-cycle.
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

  // Keep the toggle and the chain out of every reset, so that they change only
  // with a pulse and the chain always holds samples of the toggle. A reset then
  // never makes a pulse that no source pulse caused, and a pulse sent while the
  // target still leaves its reset is not cancelled by the next one.
  /* verilator lint_off PROCASSINIT */
  logic source_toggle = 1'b0;
  (* async_reg = "true" *) logic [4:0] target_chain = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge source_clock) begin
    if (source_pulse && !source_side_reset)
      source_toggle <= !source_toggle;
  end

  always_ff @(posedge target_clock)
    target_chain <= {target_chain[3:0], source_toggle};

  assign target_pulse = (target_chain[4] ^ target_chain[3]) && !target_local_reset;

endmodule
