// Crossing port checks

`timescale 1ps/1ps

/* verilator lint_off DECLFILENAME */

// Async FIFO ports
// A side takes both resets, its own and the other side's, through copies at its own clock, so its
// port stays live for two to three clocks after either reset asserts. It must hold the port from
// the third of its edges in the reset on, which the fourth edge in a row that finds the reset high
// samples.
module cdc_async_fifo_port_checks (
  input logic write_clock,
  input logic write_reset,
  input logic write_valid,
  input logic write_ready,
  input logic read_clock,
  input logic read_reset,
  input logic read_valid,
  input logic read_ready
);

  write_port_in_reset: assert property (@(posedge write_clock)
                                        ((write_reset && $past(write_reset, 1) && $past(write_reset, 2) &&
                                          $past(write_reset, 3)) ||
                                         (read_reset && $past(read_reset, 1) && $past(read_reset, 2) &&
                                          $past(read_reset, 3))) |-> !write_ready)
    else $error("%m: write port ready while the %0s side is in reset (valid %b)", write_reset ? "write" : "read",
                write_valid);

  read_port_in_reset: assert property (@(posedge read_clock)
                                       ((read_reset && $past(read_reset, 1) && $past(read_reset, 2) &&
                                         $past(read_reset, 3)) ||
                                        (write_reset && $past(write_reset, 1) && $past(write_reset, 2) &&
                                         $past(write_reset, 3))) |-> !read_valid)
    else $error("%m: read port valid while the %0s side is in reset (ready %b)", read_reset ? "read" : "write",
                read_ready);

endmodule

// Held register and pulse ports, with the same bound
// The source refuses while either side is in reset. The target of either is held by its own reset
// only, so it may still deliver a write or pulse taken before the source's reset.
module cdc_toggle_port_checks (
  input logic source_clock,
  input logic source_reset,
  input logic source_ready,
  input logic target_clock,
  input logic target_reset,
  input logic target_update
);

  source_port_in_reset: assert property (@(posedge source_clock)
                                         ((source_reset && $past(source_reset, 1) && $past(source_reset, 2) &&
                                           $past(source_reset, 3)) ||
                                          (target_reset && $past(target_reset, 1) && $past(target_reset, 2) &&
                                           $past(target_reset, 3))) |-> !source_ready)
    else $error("%m: source ready while the %0s side is in reset", source_reset ? "source" : "target");

  target_port_in_reset: assert property (@(posedge target_clock)
                                         (target_reset && $past(target_reset, 1) && $past(target_reset, 2) &&
                                          $past(target_reset, 3)) |-> !target_update)
    else $error("%m: target updated while the target side is in reset");

endmodule

// Register bridge ports
// The domain side must issue no access while its domain is in reset, and the host side must never
// answer OK for an access that the domain did not execute.
module cdc_register_bridge_port_checks (
  input logic host_clock,
  input logic host_reset,
  input logic host_done,
  input logic host_error,
  input logic domain_clock,
  input logic domain_reset,
  input logic cfg_write,
  input logic cfg_read
);

  longint executed = 0;
  longint answered = 0;

  always @(posedge domain_clock) if (!domain_reset && (cfg_write || cfg_read)) executed++;
  always @(posedge host_clock) if (!host_reset && host_done && !host_error) answered++;

  // An access issued at the last edge before the reset can still be seen at the first edge in it
  domain_port_in_reset: assert property (@(posedge domain_clock) domain_reset && $past(domain_reset)
                                         |-> !(cfg_write || cfg_read))
    else $error("%m: register access issued while the domain is in reset");

  answer_without_access: assert property (@(posedge host_clock) disable iff (host_reset)
                                          (host_done && !host_error) |-> answered < executed)
    else $error("%m: access answered OK %0d times for %0d executed", answered, executed);

endmodule

// Line writer port of the line words
// Its reset is the camera domain's and the sram side's as the FIFO sees it, so a line cut or
// dropped there reaches the line writer's counts.
module line_store_input_port_checks (
  input logic clock,
  input logic reset,
  input logic fifo_ready
);

  writer_port_in_reset: assert property (@(posedge clock) reset |-> !fifo_ready)
    else $error("%m: line word port ready while a side of the line FIFO is in reset");

endmodule

// Attach the checks to every instance
bind cdc_async_fifo cdc_async_fifo_port_checks port_checks (
  .write_clock (write_clock),
  .write_reset (write_reset),
  .write_valid (write_valid),
  .write_ready (write_ready),
  .read_clock  (read_clock),
  .read_reset  (read_reset),
  .read_valid  (read_valid),
  .read_ready  (read_ready)
);

bind cdc_held_register cdc_toggle_port_checks port_checks (
  .source_clock  (source_clock),
  .source_reset  (source_reset),
  .source_ready  (source_ready),
  .target_clock  (target_clock),
  .target_reset  (target_reset),
  .target_update (target_update)
);

bind cdc_pulse cdc_toggle_port_checks port_checks (
  .source_clock  (source_clock),
  .source_reset  (source_reset),
  .source_ready  (source_ready),
  .target_clock  (target_clock),
  .target_reset  (target_reset),
  .target_update (target_pulse)
);

bind cdc_register_bridge cdc_register_bridge_port_checks port_checks (
  .host_clock   (host_clock),
  .host_reset   (host_reset),
  .host_done    (host_done),
  .host_error   (host_error),
  .domain_clock (domain_clock),
  .domain_reset (domain_reset),
  .cfg_write    (cfg_write),
  .cfg_read     (cfg_read)
);

bind line_store_input line_store_input_port_checks port_checks (
  .clock      (clock),
  .reset      (reset),
  .fifo_ready (fifo_ready)
);
