// Line store with its clock crossings

module line_store
  import sorter_pkg::*;
  import line_store_pkg::*;
#(
  parameter int QUEUE_DEPTH_LOG2 = 12,
  parameter int WATERMARK = 3584,
  parameter int WATERMARK_LOW = 3520,
  parameter int CAPTURE_EDGE = 3
) (
  // Camera domains, view A then view B
  input  logic [1:0]          camera_clock,
  input  logic [1:0]          camera_reset,
  input  logic [1:0]          camera_unit_reset,
  input  logic [1:0]          line_write,
  input  logic [1:0][37:0]    line_data,
  output logic [1:0]          line_ready,

  // SRAM domain
  input  logic                sram_clock,
  input  logic                sram_reset,
  input  logic                sram_config_reset,
  output sram_address_t       sram_address,
  output logic                sram_write_n,
  output logic                sram_enable_n,
  output sram_word_t          sram_dq_out,
  output logic                sram_dq_oe,
  output logic                sram_dq_delay_load_n,
  output logic                sram_dq_delay_move,
  output logic                sram_dq_delay_direction,
  input  sram_word_t          sram_dq_in,
  input  logic                cfg_write,
  input  logic                cfg_read,
  input  logic [15:0]         cfg_address,
  input  logic [31:0]         cfg_write_data,
  output logic [31:0]         cfg_read_data,
  output logic                cfg_ack,

  // Core domain, one read channel per view
  input  logic                core_clock,
  input  logic                core_reset,
  input  logic [1:0]          request_valid,
  output logic [1:0]          request_ready,
  input  read_request_t [1:0] request_data,
  output logic [1:0]          return_valid,
  input  logic [1:0]          return_ready,
  output read_return_t [1:0]  return_data,
  output logic [1:0]          sram_aborted,
  output line_status_t [1:0]  status
);

  // Give every sram-side part its own registered reset copy, placed beside it.
  // One shared net reached from the bridge's reset at the left edge to both
  // ends of the line store. Every part leaves and enters reset one sram cycle
  // later, all alike, so the FIFOs still drop ready with the controller's reset
  // and every peer reset follows a copy.
  localparam int COPY_LINE = 0, COPY_REQUEST = 2, COPY_RETURN = 4, COPY_STATUS = 6,
    COPY_CONTROLLER = 8, COPIES = COPY_CONTROLLER + CONTROLLER_RESETS;
  logic [COPIES-1:0] sram_copy;

  reset_fanout #(.COPIES(COPIES)) sram_reset_fanout (
    .clock(sram_clock), .reset(sram_reset), .copies(sram_copy)
  );

  // Line FIFOs, camera to sram
  logic [1:0] queue_valid, queue_ready, cross_valid, cross_ready, camera_aborted;
  logic [1:0][37:0] queue_data, cross_data;
  logic [1:0] line_peer_reset;

  for (genvar view = 0; view < 2; view++) begin : g_line
    line_store_input input_queue (
      .clock(camera_clock[view]),
      .reset(camera_unit_reset[view] || line_peer_reset[view]),
      .fifo_write(line_write[view]),
      .fifo_data(line_data[view]),
      .fifo_ready(line_ready[view]),
      .queue_valid(queue_valid[view]),
      .queue_ready(queue_ready[view]),
      .queue_data(queue_data[view])
    );

    cdc_async_fifo #(
      .WIDTH(38),
      .DEPTH_LOG2(4)
    ) crossing (
      .write_clock(camera_clock[view]),
      .write_reset(camera_reset[view]),
      .write_valid(queue_valid[view]),
      .write_ready(queue_ready[view]),
      .write_data(queue_data[view]),
      .write_peer_reset(line_peer_reset[view]),
      .read_clock(sram_clock),
      .read_reset(sram_copy[COPY_LINE + view]),
      .read_valid(cross_valid[view]),
      .read_ready(cross_ready[view]),
      .read_data(cross_data[view]),
      .read_peer_reset(camera_aborted[view])
    );
  end

  // Read requests, core to sram, and returns, sram to core
  logic [1:0] sram_request_valid, sram_request_ready, sram_return_valid, sram_return_ready;
  read_request_t [1:0] sram_request;
  read_return_t [1:0] sram_return;
  logic [1:0] request_core_aborted, return_core_aborted, request_sram_aborted, return_sram_aborted;

  for (genvar view = 0; view < 2; view++) begin : g_read
    cdc_async_fifo #(
      .WIDTH($bits(read_request_t)),
      .DEPTH_LOG2(REQUEST_DEPTH_LOG2)
    ) requests (
      .write_clock(core_clock),
      .write_reset(core_reset),
      .write_valid(request_valid[view]),
      .write_ready(request_ready[view]),
      .write_data(request_data[view]),
      .write_peer_reset(request_sram_aborted[view]),
      .read_clock(sram_clock),
      .read_reset(sram_copy[COPY_REQUEST + view]),
      .read_valid(sram_request_valid[view]),
      .read_ready(sram_request_ready[view]),
      .read_data(sram_request[view]),
      .read_peer_reset(request_core_aborted[view])
    );

    cdc_async_fifo #(
      .WIDTH($bits(read_return_t)),
      .DEPTH_LOG2(RETURN_DEPTH_LOG2)
    ) returns (
      .write_clock(sram_clock),
      .write_reset(sram_copy[COPY_RETURN + view]),
      .write_valid(sram_return_valid[view]),
      .write_ready(sram_return_ready[view]),
      .write_data(sram_return[view]),
      .write_peer_reset(return_core_aborted[view]),
      .read_clock(core_clock),
      .read_reset(core_reset),
      .read_valid(return_valid[view]),
      .read_ready(return_ready[view]),
      .read_data(return_data[view]),
      .read_peer_reset(return_sram_aborted[view])
    );

    assign sram_aborted[view] = request_sram_aborted[view] || return_sram_aborted[view];
  end

  // Controller
  logic [1:0] status_write, status_ready;
  line_status_t [1:0] sram_status;

  sram_controller #(
    .QUEUE_DEPTH_LOG2(QUEUE_DEPTH_LOG2),
    .WATERMARK(WATERMARK),
    .WATERMARK_LOW(WATERMARK_LOW),
    .CAPTURE_EDGE(CAPTURE_EDGE)
  ) controller (
    .clock(sram_clock),
    .part_reset(sram_copy[COPY_CONTROLLER +: CONTROLLER_RESETS]),
    .config_reset(sram_config_reset),
    .line_valid(cross_valid),
    .line_ready(cross_ready),
    .line_data(cross_data),
    .camera_aborted(camera_aborted),
    .request_valid(sram_request_valid),
    .request_ready(sram_request_ready),
    .request_data(sram_request),
    .core_aborted(|{request_core_aborted, return_core_aborted}),
    .return_valid(sram_return_valid),
    .return_ready(sram_return_ready),
    .return_data(sram_return),
    .status_write(status_write),
    .status_ready(status_ready),
    .status(sram_status),
    .sram_address(sram_address),
    .sram_write_n(sram_write_n),
    .sram_enable_n(sram_enable_n),
    .sram_dq_out(sram_dq_out),
    .sram_dq_oe(sram_dq_oe),
    .sram_dq_delay_load_n(sram_dq_delay_load_n),
    .sram_dq_delay_move(sram_dq_delay_move),
    .sram_dq_delay_direction(sram_dq_delay_direction),
    .sram_dq_in(sram_dq_in),
    .cfg_write(cfg_write),
    .cfg_read(cfg_read),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_data(cfg_read_data),
    .cfg_ack(cfg_ack)
  );

  // Committed line and contiguous run per view; a sram reset clears the core's copy
  for (genvar view = 0; view < 2; view++) begin : g_status
    logic status_update;

    // Clear the core's copy on a core reset or an abort, from one register,
    // because the sram side takes this reset through its own synchronizer
    /* verilator lint_off PROCASSINIT */
    logic status_clear = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge core_clock)
      status_clear <= core_reset || sram_aborted[view];

    cdc_held_register #(
      .WIDTH($bits(line_status_t))
    ) status_crossing (
      .source_clock(sram_clock),
      .source_reset(sram_copy[COPY_STATUS + view]),
      .source_write(status_write[view]),
      .source_value(sram_status[view]),
      .source_ready(status_ready[view]),
      .target_clock(core_clock),
      .target_reset(status_clear),
      .target_update(status_update),
      .target_value(status[view])
    );

    logic unused;
    assign unused = status_update;
  end

endmodule
