// Crossing reset length checks

`timescale 1ps/1ps

/* verilator lint_off DECLFILENAME */

// Reset length at a crossing
// Both sides sample both resets through copies of their own, so every pulse of either reset must be
// found high by at least six rising edges of each side's clock, which is six of the slower clock. An
// edge counts when it finds the reset high, so the edge at which a synchronized reset falls counts.
// The power-up pulse, which no edge has yet found low, is exempt: every reset copy starts set from
// the configuration, so both sides are held whatever its length. A reset that is still high when the
// run ends is not checked, because it has not ended.
module crossing_reset_length_checks #(
  parameter string FIRST_SIDE = "write",
  parameter string SECOND_SIDE = "read"
) (
  input logic first_clock,
  input logic first_reset,
  input logic second_clock,
  input logic second_reset
);

  localparam int SHORTEST_RESET_EDGES = 6;
  localparam int FIRST = 0;
  localparam int SECOND = 1;

  // Edges of the first and second clock that found each reset high in its current pulse
  int first_reset_edges [2];
  int second_reset_edges [2];

  // List every pulse that passes as well when asked
  bit list_pulses = $test$plusargs("reset_lengths");

  // Note whether an edge has found each reset low, which ends the power-up pulse's exemption
  bit first_seen_low = 1'b0;
  bit second_seen_low = 1'b0;

  always @(posedge first_clock or posedge second_clock) begin
    if (first_reset === 1'b0) first_seen_low = 1'b1;
    if (second_reset === 1'b0) second_seen_low = 1'b1;
  end

  // Count the edges of each clock
  always @(posedge first_clock) begin
    if (first_reset) first_reset_edges[FIRST]++;
    if (second_reset) second_reset_edges[FIRST]++;
  end

  always @(posedge second_clock) begin
    if (first_reset) first_reset_edges[SECOND]++;
    if (second_reset) second_reset_edges[SECOND]++;
  end

  // Check each pulse as it ends
  always @(negedge first_reset) begin
    if (!first_seen_low) begin
      if (list_pulses)
        $display("%m: %0s_reset lasted %0d %0s and %0d %0s clock edges from power-up, exempt", FIRST_SIDE,
                 first_reset_edges[FIRST], FIRST_SIDE, first_reset_edges[SECOND], SECOND_SIDE);
    end else if (first_reset_edges[FIRST] < SHORTEST_RESET_EDGES || first_reset_edges[SECOND] < SHORTEST_RESET_EDGES)
      $error("%m: %0s_reset lasted %0d %0s and %0d %0s clock edges, fewer than %0d of the slower clock",
             FIRST_SIDE, first_reset_edges[FIRST], FIRST_SIDE, first_reset_edges[SECOND], SECOND_SIDE,
             SHORTEST_RESET_EDGES);
    else if (list_pulses)
      $display("%m: %0s_reset lasted %0d %0s and %0d %0s clock edges", FIRST_SIDE, first_reset_edges[FIRST],
               FIRST_SIDE, first_reset_edges[SECOND], SECOND_SIDE);
    first_reset_edges = '{0, 0};
  end

  always @(negedge second_reset) begin
    if (!second_seen_low) begin
      if (list_pulses)
        $display("%m: %0s_reset lasted %0d %0s and %0d %0s clock edges from power-up, exempt", SECOND_SIDE,
                 second_reset_edges[FIRST], FIRST_SIDE, second_reset_edges[SECOND], SECOND_SIDE);
    end else if (second_reset_edges[FIRST] < SHORTEST_RESET_EDGES || second_reset_edges[SECOND] < SHORTEST_RESET_EDGES)
      $error("%m: %0s_reset lasted %0d %0s and %0d %0s clock edges, fewer than %0d of the slower clock",
             SECOND_SIDE, second_reset_edges[FIRST], FIRST_SIDE, second_reset_edges[SECOND], SECOND_SIDE,
             SHORTEST_RESET_EDGES);
    else if (list_pulses)
      $display("%m: %0s_reset lasted %0d %0s and %0d %0s clock edges", SECOND_SIDE, second_reset_edges[FIRST],
               FIRST_SIDE, second_reset_edges[SECOND], SECOND_SIDE);
    second_reset_edges = '{0, 0};
  end

endmodule

// Attach the check to every FIFO, held register and pulse
bind cdc_async_fifo crossing_reset_length_checks #(.FIRST_SIDE("write"), .SECOND_SIDE("read"))
  reset_length_checks (
    .first_clock  (write_clock),
    .first_reset  (write_reset),
    .second_clock (read_clock),
    .second_reset (read_reset)
  );

bind cdc_held_register crossing_reset_length_checks #(.FIRST_SIDE("source"), .SECOND_SIDE("target"))
  reset_length_checks (
    .first_clock  (source_clock),
    .first_reset  (source_reset),
    .second_clock (target_clock),
    .second_reset (target_reset)
  );

bind cdc_pulse crossing_reset_length_checks #(.FIRST_SIDE("source"), .SECOND_SIDE("target"))
  reset_length_checks (
    .first_clock  (source_clock),
    .first_reset  (source_reset),
    .second_clock (target_clock),
    .second_reset (target_reset)
  );
