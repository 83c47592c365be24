// Register bus master and address decode

module register_master (
  input  logic        clock,
  input  logic        reset,

  input  logic        request,
  input  logic        write,
  input  logic [31:0] address,
  input  logic [31:0] write_data,
  output logic        done,
  output logic        error,
  output logic [31:0] read_data,

  output logic        host_access,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_write_data,
  input  logic        host_done,
  input  logic [31:0] host_read_data,

  input  logic [3:0]        domain_clock,
  input  logic [3:0]        domain_reset,
  output logic [3:0]        cfg_write,
  output logic [3:0]        cfg_read,
  output logic [3:0][15:0]  cfg_address,
  output logic [3:0][31:0]  cfg_write_data,
  input  logic [3:0]        cfg_ack,
  input  logic [3:0][31:0]  cfg_read_data
);

  import host_pkg::*;

  // Region 0 is the host domain, regions 1 to 4 cross through one bridge each
  wire  [3:0] region = address[19:16];
  wire        mapped = address[31:20] == '0 && region <= 4'(REGION_CORE);
  wire        local_region = region == 4'(REGION_HOST);

  // Register the host-domain access to keep the decode off the register enables
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      host_access <= 1'b0;
      host_write <= 1'b0;
      host_address <= '0;
      host_write_data <= '0;
    end else begin
      host_access <= request && mapped && local_region;
      if (request) begin
        host_write <= write;
        host_address <= address[15:0];
        host_write_data <= write_data;
      end
    end
  end

  logic [3:0]       bridge_request;
  logic [3:0]       bridge_done;
  logic [3:0]       bridge_error;
  logic [3:0][31:0] bridge_read_data;

  // Hold each bridge request as a level until its completion, because the
  // bridge takes a new request only after the acknowledge has returned to zero
  logic [3:0] bridge_level;

  // Reset each bridge from its own copy, because the bridges sit beside
  // domains spread over the whole die
  logic [3:0] bridge_reset;

  reset_fanout #(.COPIES(4)) bridge_reset_fanout (.clock(clock), .reset(reset), .copies(bridge_reset));

  for (genvar d = 0; d < 4; d++) begin : gen_bridge
    assign bridge_request[d] = bridge_level[d] && !bridge_done[d];

    always_ff @(posedge clock or posedge reset) begin
      if (reset)
        bridge_level[d] <= 1'b0;
      else if (request && mapped && region == 4'(d + 1))
        bridge_level[d] <= 1'b1;
      else if (bridge_done[d])
        bridge_level[d] <= 1'b0;
    end

    cdc_register_bridge bridge (
      .host_clock      (clock),
      .host_reset      (bridge_reset[d]),
      .host_request    (bridge_request[d]),
      .host_write      (write),
      .host_address    (address[15:0]),
      .host_write_data (write_data),
      .host_done       (bridge_done[d]),
      .host_error      (bridge_error[d]),
      .host_read_data  (bridge_read_data[d]),
      .domain_clock    (domain_clock[d]),
      .domain_reset    (domain_reset[d]),
      .cfg_write       (cfg_write[d]),
      .cfg_read        (cfg_read[d]),
      .cfg_address     (cfg_address[d]),
      .cfg_write_data  (cfg_write_data[d]),
      .cfg_ack         (cfg_ack[d]),
      .cfg_read_data   (cfg_read_data[d])
    );
  end

  // Take the first completion of the access in flight
  logic       busy;
  logic [2:0] selected;
  logic       unmapped;
  wire  [1:0] bridge_index = 2'(selected - 3'd1);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      busy <= 1'b0;
      selected <= '0;
      unmapped <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      unmapped <= 1'b0;
      if (request) begin
        busy <= 1'b1;
        selected <= region[2:0];
        unmapped <= !mapped;
      end else if (busy) begin
        if (unmapped) begin
          busy <= 1'b0;
          done <= 1'b1;
          error <= 1'b1;
          read_data <= '0;
        end else if (selected == 3'(REGION_HOST) && host_done) begin
          busy <= 1'b0;
          done <= 1'b1;
          read_data <= host_read_data;
        end else if (selected != 3'(REGION_HOST) && bridge_done[bridge_index]) begin
          busy <= 1'b0;
          done <= 1'b1;
          error <= bridge_error[bridge_index];
          read_data <= bridge_read_data[bridge_index];
        end
      end
    end
  end

endmodule
