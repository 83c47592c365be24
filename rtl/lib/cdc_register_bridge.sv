// Register access crossing, host to one domain

module cdc_register_bridge #(
  parameter int ADDRESS_BITS = 16
) (
  input  logic        host_clock,
  input  logic        host_reset,
  input  logic        host_request,
  input  logic        host_write,
  input  logic [ADDRESS_BITS-1:0] host_address,
  input  logic [31:0] host_write_data,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_read_data,

  input  logic        domain_clock,
  input  logic        domain_reset,
  output logic        cfg_write,
  output logic        cfg_read,
  output logic [ADDRESS_BITS-1:0] cfg_address,
  output logic [31:0] cfg_write_data,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_read_data
);

  logic domain_reset_at_host;
  cdc_reset_sync domain_reset_sync (
    .clock(host_clock), .async_reset(domain_reset), .reset(domain_reset_at_host)
  );

  // Host side, four-phase request and acknowledge
  typedef enum logic [1:0] {IDLE, WAIT_RESET, WAIT_ACK, WAIT_RELEASE} host_state_t;
  host_state_t host_state;
  logic request_level;
  logic held_write;
  logic [ADDRESS_BITS-1:0] held_address;
  logic [31:0] held_data;
  (* async_reg = "true" *) logic [1:0] ack_chain;
  logic ack_level;
  logic [31:0] returned_data;
  logic [2:0] grace;

  always_ff @(posedge host_clock or posedge host_reset) begin
    if (host_reset) begin
      host_state <= IDLE;
      request_level <= 1'b0;
      ack_chain <= '0;
      host_done <= 1'b0;
      host_error <= 1'b0;
      host_read_data <= '0;
      grace <= '0;
    end else begin
      ack_chain <= {ack_chain[0], ack_level};
      host_done <= 1'b0;
      host_error <= 1'b0;

      // Keep the request level high in WAIT_ACK only. The domain's reset
      // asserts at any phase of this clock, so a decision on it can leave the
      // state and the level out of step for one cycle; the next cycle, with
      // the reset settled, puts them back, and the domain drops a request
      // that it sees in reset.
      case (host_state)
        IDLE:
          if (host_request && !ack_chain[1]) begin
            grace <= 3'd4;
            if (domain_reset_at_host) begin
              request_level <= 1'b0;
              host_state <= WAIT_RESET;
            end else begin
              request_level <= 1'b1;
              host_state <= WAIT_ACK;
            end
          end else begin
            request_level <= 1'b0;
          end

        // The domain's reset reaches this side two clocks late, so an access
        // waits four clocks for a reset that has just ended before it fails
        WAIT_RESET:
          if (!domain_reset_at_host) begin
            request_level <= 1'b1;
            host_state <= WAIT_ACK;
          end else if (grace == '0) begin
            request_level <= 1'b0;
            host_done <= 1'b1;
            host_error <= 1'b1;
            host_read_data <= '0;
            host_state <= IDLE;
          end else begin
            request_level <= 1'b0;
            grace <= grace - 1'b1;
          end

        // Return the domain's data with either answer, so that an error and
        // an acknowledge decided in one cycle give no mixed word
        WAIT_ACK:
          if (domain_reset_at_host) begin
            // An access caught by a reset fails, and its effect is unknown
            request_level <= 1'b0;
            host_done <= 1'b1;
            host_error <= 1'b1;
            host_read_data <= returned_data;
            host_state <= IDLE;
          end else if (ack_chain[1]) begin
            request_level <= 1'b0;
            host_done <= 1'b1;
            host_read_data <= returned_data;
            host_state <= WAIT_RELEASE;
          end else begin
            request_level <= 1'b1;
          end

        default: begin
          request_level <= 1'b0;
          if (!ack_chain[1] || domain_reset_at_host)
            host_state <= IDLE;
        end
      endcase
    end
  end

  // The access that the domain side takes while the request level is high.
  // It has no reset, so that a host reset, which reaches the domain side
  // through the request level's synchronizer some clocks later, can never
  // hand the domain a partly cleared address or data word.
  always_ff @(posedge host_clock) begin
    if (host_state == IDLE && host_request && !ack_chain[1]) begin
      held_write <= host_write;
      held_address <= host_address;
      held_data <= host_write_data;
    end
  end

  // Domain side access
  // Clear the access state with a copy of the domain's reset taken at the
  // domain clock, because the configuration registers keep their state across
  // that reset and must never see the address or strobes change between edges
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] access_reset_chain = '1;
  /* verilator lint_on PROCASSINIT */
  wire access_reset = access_reset_chain[1];

  always_ff @(posedge domain_clock)
    access_reset_chain <= {access_reset_chain[0], domain_reset};

  (* async_reg = "true" *) logic [1:0] request_chain;
  logic pending;

  always_ff @(posedge domain_clock) begin
    request_chain <= {request_chain[0], request_level};
    cfg_write <= 1'b0;
    cfg_read <= 1'b0;

    if (access_reset) begin
      pending <= 1'b0;
      cfg_address <= '0;
      cfg_write_data <= '0;
    end else if (request_chain[1] && !ack_level && !pending) begin
      // Issue nothing while the domain is in reset, so that a request left in
      // the chain by a stopped clock, whose address may be changing, is dropped
      pending <= 1'b1;
      cfg_write <= held_write && !domain_reset;
      cfg_read <= !held_write && !domain_reset;
      cfg_address <= held_address;
      cfg_write_data <= held_data;
    end else if (request_chain[1] && pending && cfg_ack) begin
      pending <= 1'b0;
      returned_data <= cfg_read_data;
    end
  end

  // Return the acknowledge, which the host side reads only through its own
  // synchronizer, so the domain's reset clears it at once. It stays low until
  // the access state has been cleared, because a reset shorter than a domain
  // clock ends before that. The read data has no reset, because the host takes
  // it while the acknowledge is high.
  always_ff @(posedge domain_clock or posedge domain_reset) begin
    if (domain_reset)
      ack_level <= 1'b0;
    else if (!request_chain[1] || access_reset)
      ack_level <= 1'b0;
    else if (pending && cfg_ack)
      ack_level <= 1'b1;
  end

endmodule
