// Object record store

module result_store
  import sorter_pkg::*;
  import pairing_pkg::*;
(
  input  logic                       clock,
  input  logic                       reset,

  output logic                       handle_available,
  output handle_t                    handle_next,
  input  logic                       handle_take,
  input  object_record_t             write_record,

  input  logic                       handle_free,
  input  handle_t                    free_handle,

  input  logic [1:0]                 read_request,
  input  handle_t [1:0]              read_handle,
  input  logic [1:0]                 read_upper,
  output logic [1:0]                 read_grant,
  output logic [1:0]                 read_valid,
  output logic [RECORD_ROW_BITS-1:0] read_data,

  output logic [9:0]                 live
);

  // Keep the next handle ready in a register, unused handles before freed ones.
  // A taken handle is replaced in the next cycle, before the next take. The
  // top bit of the fresh count marks every unused handle given out.
  logic [HANDLE_INDEX_BITS:0] fresh;
  logic free_valid;
  logic free_pop;
  handle_t free_next;
  logic fresh_left;
  logic refill;

  assign fresh_left = !fresh[HANDLE_INDEX_BITS];
  assign refill = !reset && !handle_available && (fresh_left || free_valid);
  assign free_pop = refill && !fresh_left;

  // Write the lower row a cycle after the handle is taken and the upper row
  // a cycle later. The intake holds the record unchanged for the first cycle
  // only, so the upper row waits in a register. Takes are at least four
  // cycles apart.
  logic write_pending;
  logic write_upper;
  handle_t write_handle;
  logic [RECORD_ROW_BITS-1:0] upper_held;

  always_ff @(posedge clock) begin
    write_pending <= !reset && handle_take;
    write_upper <= !reset && write_pending;
    if (handle_take) write_handle <= handle_next;
    if (write_pending) upper_held <= write_record[RECORD_BITS-1:RECORD_LOW_BITS];
  end

  pairing_fifo #(.WIDTH(HANDLE_BITS), .DEPTH_LOG2(HANDLE_INDEX_BITS), .FABRIC_OUTPUT(1)) free_list (
    .clock(clock),
    .reset(reset),
    .write_valid(handle_free),
    .write_ready(),
    .write_data(free_handle),
    .read_valid(free_valid),
    .read_ready(free_pop),
    .read_data(free_next),
    .count()
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      fresh <= '0;
      live <= '0;
      handle_available <= 1'b0;
    end else begin
      if (refill) begin
        handle_next <= fresh_left ? HANDLE_BITS'(fresh[HANDLE_INDEX_BITS-1:0]) : free_next;
        if (fresh_left) fresh <= fresh + 1'b1;
      end
      if (refill) handle_available <= 1'b1;
      if (handle_take) handle_available <= 1'b0;
      live <= live + 10'(write_pending) - 10'(handle_free);
    end
  end

  // Read rows, the sequencer first. The request is registered before it
  // reaches the block RAMs, so a row arrives three cycles after its grant.
  logic read_enable;
  logic [HANDLE_INDEX_BITS:0] read_address;
  logic [RECORD_ROW_BITS-1:0] memory_data;
  logic [1:0] granted;
  logic [1:0] reading;

  assign read_grant[0] = read_request[0];
  assign read_grant[1] = read_request[1] && !read_request[0];

  always_ff @(posedge clock) begin
    read_enable <= !reset && |read_request;
    read_address <= read_request[0] ? {read_handle[0][HANDLE_INDEX_BITS-1:0], read_upper[0]}
                                    : {read_handle[1][HANDLE_INDEX_BITS-1:0], read_upper[1]};
  end

  pairing_ram #(.WIDTH(RECORD_ROW_BITS), .DEPTH(2 * HANDLES)) records (
    .clock(clock),
    .write_enable(write_pending || write_upper),
    .write_address({write_handle[HANDLE_INDEX_BITS-1:0], write_upper}),
    .write_data(write_upper ? upper_held : RECORD_ROW_BITS'(write_record[RECORD_LOW_BITS-1:0])),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(memory_data)
  );

  always_ff @(posedge clock) begin
    granted <= reset ? 2'b00 : read_grant;
    reading <= reset ? 2'b00 : granted;
    read_valid <= reset ? 2'b00 : reading;
    read_data <= memory_data;
  end

endmodule
