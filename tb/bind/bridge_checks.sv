// Register bridge domain-side checks

`timescale 1ps/1ps

// Domain outputs only at the domain clock
// The configuration registers behind the bridge keep their state across a domain reset and
// sample the strobes, address and data at every domain clock edge, so an output that changes
// between edges can reach them with some bits old and some new.
module cdc_register_bridge_edge_checks #(
  parameter int ADDRESS_BITS = 16
) (
  input logic                    domain_clock,
  input logic                    domain_reset,
  input logic                    cfg_write,
  input logic                    cfg_read,
  input logic [ADDRESS_BITS-1:0] cfg_address,
  input logic [31:0]             cfg_write_data
);

  localparam int WIDTH = ADDRESS_BITS + 34;

  realtime last_rise = 0.0;
  bit clock_seen = 1'b0;
  logic [WIDTH-1:0] outputs_before;
  int changes_between_edges = 0;

  // Note every rising edge
  always @(posedge domain_clock) begin
    last_rise = $realtime;
    clock_seen = 1'b1;
  end

  // Compare each change with the last edge
  // A change before the first edge is the power-on value, which no register has sampled yet.
  always @(cfg_write or cfg_read or cfg_address or cfg_write_data) begin
    if ({cfg_write, cfg_read, cfg_address, cfg_write_data} !== outputs_before) begin
      if (clock_seen && $realtime != last_rise) begin
        changes_between_edges++;

        // Report the first ten and count the rest
        if (changes_between_edges <= 10)
          $error("%m: domain outputs changed between domain clock edges, %0.3f ns after the last one (reset %b, write %b read %b address %h data %h)",
                 ($realtime - last_rise) / 1000.0, domain_reset, cfg_write, cfg_read, cfg_address,
                 cfg_write_data);
      end
      outputs_before = {cfg_write, cfg_read, cfg_address, cfg_write_data};
    end
  end

endmodule

// Attach the check to every bridge
bind cdc_register_bridge cdc_register_bridge_edge_checks #(.ADDRESS_BITS(ADDRESS_BITS)) edge_checks (
  .domain_clock   (domain_clock),
  .domain_reset   (domain_reset),
  .cfg_write      (cfg_write),
  .cfg_read       (cfg_read),
  .cfg_address    (cfg_address),
  .cfg_write_data (cfg_write_data)
);
