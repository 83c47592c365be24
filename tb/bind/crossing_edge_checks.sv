// Crossing primitive edge checks

`timescale 1ps/1ps

/* verilator lint_off DECLFILENAME */

// One side's ports only at that side's clock
// The logic behind a port keeps its state across either reset and samples the port at every edge,
// so a port that changes between edges can reach it with some bits old and some new. No reset is
// exempt, the side's own included. The data word is only checked while its valid is high, because
// an empty FIFO's write side writes the place that the read side addresses.
module crossing_side_edge_check #(
  parameter string SIDE = "read",
  parameter string KIND = "port",
  parameter string PORT_NAMES = "",
  parameter int PORT_BITS = 1,
  parameter int DATA_BITS = 1
) (
  input  logic                 clock,
  input  logic [PORT_BITS-1:0] ports,
  input  logic                 data_valid,
  input  logic [DATA_BITS-1:0] data,
  output int                   changes_between_edges
);

  realtime last_rise = 0.0;
  realtime valid_fall = -1.0;
  bit clock_seen = 1'b0;
  logic [PORT_BITS-1:0] ports_before;
  logic [DATA_BITS-1:0] data_before;

  initial changes_between_edges = 0;

  // Note every rising edge and every drop of the data's valid
  always @(posedge clock) begin
    last_rise = $realtime;
    clock_seen = 1'b1;
  end

  always @(negedge data_valid)
    valid_fall = $realtime;

  // Allow a change at an edge and before the first edge
  function automatic bit allowed();
    return !clock_seen || $realtime == last_rise;
  endfunction

  function automatic string show(logic [PORT_BITS-1:0] value);
    if (PORT_BITS <= 4)
      return $sformatf("%b", value);
    return $sformatf("%h", value);
  endfunction

  function automatic void report(string what, string old_value, string new_value);
    changes_between_edges++;

    // Report the first ten and count the rest
    if (changes_between_edges <= 10)
      $error("%m: %0s side %0s changed between %0s clock edges, %0.3f ns after the last one (%0s -> %0s)",
             SIDE, what, SIDE, ($realtime - last_rise) / 1000.0, old_value, new_value);
  endfunction

  // Compare each change with the last edge
  always @(ports) begin
    if (ports !== ports_before) begin
      if (!allowed())
        report($sformatf("%0s %0s", KIND, PORT_NAMES), show(ports_before), show(ports));
      ports_before = ports;
    end
  end

  // Check the data word while valid is high or drops at the same time
  always @(data) begin
    if (data !== data_before) begin
      if (!allowed() && (data_valid === 1'b1 || valid_fall == $realtime))
        report("data", $sformatf("%h", data_before), $sformatf("%h", data));
      data_before = data;
    end
  end

endmodule

// Async FIFO, write and read side, with each side's pointer and storage address
module cdc_async_fifo_edge_checks #(
  parameter int WIDTH = 32,
  parameter int POINTER_BITS = 5
) (
  input logic                    write_clock,
  input logic                    write_ready,
  input logic                    write_peer_reset,
  input logic [POINTER_BITS-1:0] write_binary,
  input logic [POINTER_BITS-1:0] write_gray,
  input logic                    read_clock,
  input logic                    read_valid,
  input logic [WIDTH-1:0]        read_data,
  input logic                    read_peer_reset,
  input logic [POINTER_BITS-1:0] read_binary,
  input logic [POINTER_BITS-1:0] read_gray
);

  int write_changes, read_changes, write_pointer_changes, read_pointer_changes, changes_between_edges;

  crossing_side_edge_check #(.SIDE("write"), .PORT_NAMES("{write_ready, write_peer_reset}"), .PORT_BITS(2))
    write_side (
      .clock(write_clock), .ports({write_ready, write_peer_reset}),
      .data_valid(1'b0), .data(1'b0), .changes_between_edges(write_changes)
    );

  crossing_side_edge_check #(.SIDE("read"), .PORT_NAMES("{read_valid, read_peer_reset}"), .PORT_BITS(2),
                             .DATA_BITS(WIDTH))
    read_side (
      .clock(read_clock), .ports({read_valid, read_peer_reset}),
      .data_valid(read_valid), .data(read_data), .changes_between_edges(read_changes)
    );

  crossing_side_edge_check #(.SIDE("write"), .KIND("pointer"), .PORT_NAMES("{write_binary, write_gray}"),
                             .PORT_BITS(2 * POINTER_BITS))
    write_pointer (
      .clock(write_clock), .ports({write_binary, write_gray}),
      .data_valid(1'b0), .data(1'b0), .changes_between_edges(write_pointer_changes)
    );

  crossing_side_edge_check #(.SIDE("read"), .KIND("pointer"), .PORT_NAMES("{read_binary, read_gray}"),
                             .PORT_BITS(2 * POINTER_BITS))
    read_pointer (
      .clock(read_clock), .ports({read_binary, read_gray}),
      .data_valid(1'b0), .data(1'b0), .changes_between_edges(read_pointer_changes)
    );

  assign changes_between_edges = write_changes + read_changes + write_pointer_changes + read_pointer_changes;

endmodule

// Held register, source and target side
module cdc_held_register_edge_checks #(
  parameter int WIDTH = 1
) (
  input logic             source_clock,
  input logic             source_ready,
  input logic             target_clock,
  input logic             target_update,
  input logic [WIDTH-1:0] target_value
);

  int source_changes, target_changes, changes_between_edges;

  crossing_side_edge_check #(.SIDE("source"), .PORT_NAMES("source_ready"))
    source_side (
      .clock(source_clock), .ports(source_ready),
      .data_valid(1'b0), .data(1'b0), .changes_between_edges(source_changes)
    );

  crossing_side_edge_check #(.SIDE("target"), .PORT_NAMES("{target_update, target_value}"),
                             .PORT_BITS(WIDTH + 1))
    target_side (
      .clock(target_clock), .ports({target_update, target_value}),
      .data_valid(1'b0), .data(1'b0), .changes_between_edges(target_changes)
    );

  assign changes_between_edges = source_changes + target_changes;

endmodule

// Pulse, source and target side
module cdc_pulse_edge_checks (
  input logic source_clock,
  input logic source_ready,
  input logic target_clock,
  input logic target_pulse
);

  int source_changes, target_changes, changes_between_edges;

  crossing_side_edge_check #(.SIDE("source"), .PORT_NAMES("source_ready"))
    source_side (
      .clock(source_clock), .ports(source_ready),
      .data_valid(1'b0), .data(1'b0), .changes_between_edges(source_changes)
    );

  crossing_side_edge_check #(.SIDE("target"), .PORT_NAMES("target_pulse"))
    target_side (
      .clock(target_clock), .ports(target_pulse),
      .data_valid(1'b0), .data(1'b0), .changes_between_edges(target_changes)
    );

  assign changes_between_edges = source_changes + target_changes;

endmodule

// Attach the checks to every instance
bind cdc_async_fifo cdc_async_fifo_edge_checks #(.WIDTH(WIDTH), .POINTER_BITS(DEPTH_LOG2 + 1)) edge_checks (
  .write_clock      (write_clock),
  .write_ready      (write_ready),
  .write_peer_reset (write_peer_reset),
  .write_binary     (write_binary),
  .write_gray       (write_gray),
  .read_clock       (read_clock),
  .read_valid       (read_valid),
  .read_data        (read_data),
  .read_peer_reset  (read_peer_reset),
  .read_binary      (read_binary),
  .read_gray        (read_gray)
);

bind cdc_held_register cdc_held_register_edge_checks #(.WIDTH(WIDTH)) edge_checks (
  .source_clock  (source_clock),
  .source_ready  (source_ready),
  .target_clock  (target_clock),
  .target_update (target_update),
  .target_value  (target_value)
);

bind cdc_pulse cdc_pulse_edge_checks edge_checks (
  .source_clock (source_clock),
  .source_ready (source_ready),
  .target_clock (target_clock),
  .target_pulse (target_pulse)
);
