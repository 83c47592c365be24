// Sorter core logic

module sorter_core
  import sorter_pkg::*;
  import pairing_pkg::*;
  import line_store_pkg::*;
#(
  parameter int PHY_RESET_CYCLES = 2097152
) (
  output logic            cam_a_pll_reset,
  input  logic            cam_a_clock,
  input  logic            cam_a_ref60,
  input  logic            cam_a_locked,
  output logic            cam_a_phase_step,
  output logic            cam_a_phase_dir,
  output logic      [4:0] cam_a_lane_delay,
  output logic            cam_a_alignwd,
  input  logic [3:0][6:0] cam_a_lane_data,
  input  logic            cam_a_sertfg,
  output logic      [3:0] cam_a_cc,
  output logic            cam_a_sertc,
  output logic            cam_b_pll_reset,
  input  logic            cam_b_clock,
  input  logic            cam_b_ref60,
  input  logic            cam_b_locked,
  output logic            cam_b_phase_step,
  output logic            cam_b_phase_dir,
  output logic      [4:0] cam_b_lane_delay,
  output logic            cam_b_alignwd,
  input  logic [3:0][6:0] cam_b_lane_data,
  input  logic            cam_b_sertfg,
  output logic      [3:0] cam_b_cc,
  output logic            cam_b_sertc,
  input  logic            sram_clock,
  input  logic            core_clock,
  input  logic            core_pll_locked,
  input  logic            host_clock,
  input  logic            host_pll_locked,
  input  logic            rx_clock,
  input  logic      [7:0] rx_data,
  input  logic      [1:0] rx_ctl,
  output logic      [7:0] tx_data,
  output logic      [1:0] tx_ctl,
  output logic            mdc,
  output logic            mdio_out,
  output logic            mdio_oe,
  input  logic            mdio_in,
  output logic            phy_reset,
  output logic      [1:0] valve_clock_rise,
  output logic      [1:0] valve_clock_fall,
  output logic      [1:0] valve_data_rise,
  output logic      [1:0] valve_data_fall,
  output logic     [20:0] sram_address,
  output logic            sram_write_n,
  output logic            sram_enable_n,
  output logic     [35:0] sram_dq_out,
  output logic            sram_dq_oe,
  output logic            sram_dq_delay_load_n,
  output logic            sram_dq_delay_move,
  output logic            sram_dq_delay_direction,
  input  logic     [35:0] sram_dq_in,
  output logic      [3:0] led
);

  localparam int DOMAIN_CAM_A = 0;
  localparam int DOMAIN_CAM_B = 1;
  localparam int DOMAIN_SRAM = 2;
  localparam int DOMAIN_CORE = 3;

  // Power-on reset waits for the core and host PLLs only, so an absent camera
  // never holds the board
  logic power_on;
  assign power_on = !(core_pll_locked && host_pll_locked);

  logic host_reset, core_config_reset, sram_config_reset;
  logic cam_a_config_reset, cam_b_config_reset;

  cdc_reset_sync host_por (.clock(host_clock), .async_reset(power_on), .reset(host_reset));
  cdc_reset_sync core_por (.clock(core_clock), .async_reset(power_on), .reset(core_config_reset));
  cdc_reset_sync sram_por (.clock(sram_clock), .async_reset(power_on), .reset(sram_config_reset));
  cdc_reset_sync cam_a_por (.clock(cam_a_clock), .async_reset(power_on), .reset(cam_a_config_reset));
  cdc_reset_sync cam_b_por (.clock(cam_b_clock), .async_reset(power_on), .reset(cam_b_config_reset));

  assign cam_a_pll_reset = power_on;
  assign cam_b_pll_reset = power_on;

  // Domain resets: power on, host request and, for a camera, a lost clock
  logic [3:0] reset_request;
  logic [1:0] camera_good;
  logic [1:0][15:0] camera_count;
  logic core_reset, sram_reset, cam_a_reset, cam_b_reset;
  logic cam_a_reset_source, cam_b_reset_source;
  logic [1:0] camera_reset_request;

  // Bring the host's camera reset requests into the core clock before they meet the clock state
  cdc_peer_reset cam_a_request_sync (
    .clock(core_clock), .peer_reset(reset_request[DOMAIN_CAM_A]), .reset(camera_reset_request[0])
  );
  cdc_peer_reset cam_b_request_sync (
    .clock(core_clock), .peer_reset(reset_request[DOMAIN_CAM_B]), .reset(camera_reset_request[1])
  );

  always_ff @(posedge core_clock or posedge power_on) begin
    if (power_on) begin
      cam_a_reset_source <= 1'b1;
      cam_b_reset_source <= 1'b1;
    end else begin
      cam_a_reset_source <= camera_reset_request[0] || !camera_good[0];
      cam_b_reset_source <= camera_reset_request[1] || !camera_good[1];
    end
  end

  cdc_reset_sync core_domain (
    .clock(core_clock), .async_reset(power_on || reset_request[DOMAIN_CORE]), .reset(core_reset)
  );
  cdc_reset_sync sram_domain (
    .clock(sram_clock), .async_reset(power_on || reset_request[DOMAIN_SRAM]), .reset(sram_reset)
  );
  cdc_reset_sync cam_a_domain (
    .clock(cam_a_clock), .async_reset(cam_a_reset_source), .reset(cam_a_reset)
  );
  cdc_reset_sync cam_b_domain (
    .clock(cam_b_clock), .async_reset(cam_b_reset_source), .reset(cam_b_reset)
  );

  // Camera clock monitors in the core clock
  clock_monitor monitor_a (
    .monitored_clock(cam_a_clock), .monitored_reset(power_on), .pll_locked(cam_a_locked),
    .clock(core_clock), .reset(core_config_reset),
    .clock_good(camera_good[0]), .last_count(camera_count[0])
  );
  clock_monitor monitor_b (
    .monitored_clock(cam_b_clock), .monitored_reset(power_on), .pll_locked(cam_b_locked),
    .clock(core_clock), .reset(core_config_reset),
    .clock_good(camera_good[1]), .last_count(camera_count[1])
  );

  // Camera resets as the core sees them, which change at core clock edges only
  logic [1:0] camera_reset_at_core;
  cdc_peer_reset cam_a_reset_at_core (
    .clock(core_clock), .peer_reset(cam_a_reset), .reset(camera_reset_at_core[0])
  );
  cdc_peer_reset cam_b_reset_at_core (
    .clock(core_clock), .peer_reset(cam_b_reset), .reset(camera_reset_at_core[1])
  );

  // Line trigger and time base, on the power-on reset only
  logic [31:0] trigger_period;
  logic [15:0] exsync_width;
  logic trigger_enable, exsync, trigger;
  line_position_t position;
  logic [31:0] time_now, trigger_time;
  logic position_toggle;

  line_trigger trigger_generator (
    .clock(core_clock), .power_on_reset(core_config_reset),
    .period_setting(trigger_period), .width_setting(exsync_width), .enable(trigger_enable),
    .exsync, .trigger, .position, .time_now, .trigger_time
  );

  always_ff @(posedge core_clock) begin
    if (core_config_reset)
      position_toggle <= 1'b0;
    else if (trigger)
      position_toggle <= !position_toggle;
    cam_a_cc <= {3'b000, exsync};
    cam_b_cc <= {3'b000, exsync};
  end

  // Per-unit copies of the core resets, to cut the fan-out of each net
  localparam int COPY_RECORDS_A = 0;
  localparam int COPY_RECORDS_B = 1;
  localparam int COPY_LINE_STORE = 2;
  localparam int COPY_CUTTER_A = 3;
  localparam int COPY_CUTTER_B = 4;
  localparam int COPY_CLASSIFIER = 5;
  localparam int COPY_CONTROL = 6;
  localparam int COPY_BRIDGE = 7;
  localparam int COPY_EXPORT = 8;

  localparam int CONFIG_CUTTER_A = 0;
  localparam int CONFIG_CUTTER_B = 1;
  localparam int CONFIG_CLASSIFIER = 2;
  localparam int CONFIG_CONTROL = 3;
  localparam int CONFIG_EXPORT = 4;

  logic [8:0] core_unit_reset;
  logic [4:0] core_unit_config_reset;

  reset_fanout #(.COPIES(9)) core_reset_fanout (
    .clock(core_clock), .reset(core_reset), .copies(core_unit_reset)
  );
  reset_fanout #(.COPIES(5)) core_config_fanout (
    .clock(core_clock), .reset(core_config_reset), .copies(core_unit_config_reset)
  );

  // Register ports of the four domains
  logic [3:0]       domain_clock, domain_reset;
  logic [3:0]       cfg_write, cfg_read, cfg_ack;
  logic [3:0][15:0] cfg_address;
  logic [3:0][31:0] cfg_write_data, cfg_read_data;

  // Give the sram register bridge a reset copy of its own, as the core's has,
  // so that the sram reset register can sit beside the line store. The
  // camera bridges take the domain resets themselves, because a camera clock
  // can stop, and the host side must then still see the reset.
  logic [0:0] sram_bridge_reset;

  reset_fanout #(.COPIES(1)) sram_bridge_reset_copy (
    .clock(sram_clock), .reset(sram_reset), .copies(sram_bridge_reset)
  );

  assign domain_clock = {core_clock, sram_clock, cam_b_clock, cam_a_clock};
  assign domain_reset = {core_unit_reset[COPY_BRIDGE], sram_bridge_reset[0], cam_b_reset, cam_a_reset};

  // Each camera's units take the domain reset through a register at the
  // camera clock, because the domain reset asserts at any phase of that clock
  // and the units use it as a synchronous reset: every register that it clears
  // then changes at a camera edge, so the configuration registers and counters
  // that keep their state across the reset never take a half-cleared input.
  // The crossings take the domain reset itself and make their own copies.
  logic [1:0] camera_unit_reset;

  reset_fanout #(.COPIES(1)) cam_a_unit_reset (
    .clock(cam_a_clock), .reset(cam_a_reset), .copies(camera_unit_reset[0:0])
  );
  reset_fanout #(.COPIES(1)) cam_b_unit_reset (
    .clock(cam_b_clock), .reset(cam_b_reset), .copies(camera_unit_reset[1:1])
  );

  // Camera views
  logic [1:0] record_valid_cam, record_ready_cam;
  record_message_t [1:0] record_cam;
  logic [1:0] line_write, line_ready;
  logic [1:0][37:0] line_data;
  logic [1:0] camera_locked, camera_line_start, camera_bad_line;

  camera_view #(.VIEW(1'b0)) camera_a (
    .clock(cam_a_clock), .reset(camera_unit_reset[0]), .config_reset(cam_a_config_reset),
    .lane_data(cam_a_lane_data), .alignwd(cam_a_alignwd), .phase_step(cam_a_phase_step),
    .phase_dir(cam_a_phase_dir), .lane_delay(cam_a_lane_delay), .pll_locked(cam_a_locked), .ref60(cam_a_ref60),
    .position_toggle, .position_value(position),
    .record_valid(record_valid_cam[0]), .record_ready(record_ready_cam[0]), .record(record_cam[0]),
    .line_fifo_write(line_write[0]), .line_fifo_data(line_data[0]), .line_fifo_ready(line_ready[0]),
    .locked(camera_locked[0]), .line_start(camera_line_start[0]), .bad_line(camera_bad_line[0]),
    .cfg_write(cfg_write[DOMAIN_CAM_A]), .cfg_read(cfg_read[DOMAIN_CAM_A]),
    .cfg_address(cfg_address[DOMAIN_CAM_A]), .cfg_write_data(cfg_write_data[DOMAIN_CAM_A]),
    .cfg_read_data(cfg_read_data[DOMAIN_CAM_A]), .cfg_ack(cfg_ack[DOMAIN_CAM_A])
  );

  camera_view #(.VIEW(1'b1)) camera_b (
    .clock(cam_b_clock), .reset(camera_unit_reset[1]), .config_reset(cam_b_config_reset),
    .lane_data(cam_b_lane_data), .alignwd(cam_b_alignwd), .phase_step(cam_b_phase_step),
    .phase_dir(cam_b_phase_dir), .lane_delay(cam_b_lane_delay), .pll_locked(cam_b_locked), .ref60(cam_b_ref60),
    .position_toggle, .position_value(position),
    .record_valid(record_valid_cam[1]), .record_ready(record_ready_cam[1]), .record(record_cam[1]),
    .line_fifo_write(line_write[1]), .line_fifo_data(line_data[1]), .line_fifo_ready(line_ready[1]),
    .locked(camera_locked[1]), .line_start(camera_line_start[1]), .bad_line(camera_bad_line[1]),
    .cfg_write(cfg_write[DOMAIN_CAM_B]), .cfg_read(cfg_read[DOMAIN_CAM_B]),
    .cfg_address(cfg_address[DOMAIN_CAM_B]), .cfg_write_data(cfg_write_data[DOMAIN_CAM_B]),
    .cfg_read_data(cfg_read_data[DOMAIN_CAM_B]), .cfg_ack(cfg_ack[DOMAIN_CAM_B])
  );

  // Object records into the core clock
  logic [1:0] record_valid, record_ready, record_peer_reset, record_write_peer_reset;
  record_message_t [1:0] record_message;

  cdc_async_fifo #(.WIDTH($bits(record_message_t)), .DEPTH_LOG2(4)) records_a (
    .write_clock(cam_a_clock), .write_reset(cam_a_reset),
    .write_valid(record_valid_cam[0]), .write_ready(record_ready_cam[0]), .write_data(record_cam[0]),
    .write_peer_reset(record_write_peer_reset[0]),
    .read_clock(core_clock), .read_reset(core_unit_reset[COPY_RECORDS_A]),
    .read_valid(record_valid[0]), .read_ready(record_ready[0]), .read_data(record_message[0]),
    .read_peer_reset(record_peer_reset[0])
  );

  cdc_async_fifo #(.WIDTH($bits(record_message_t)), .DEPTH_LOG2(4)) records_b (
    .write_clock(cam_b_clock), .write_reset(cam_b_reset),
    .write_valid(record_valid_cam[1]), .write_ready(record_ready_cam[1]), .write_data(record_cam[1]),
    .write_peer_reset(record_write_peer_reset[1]),
    .read_clock(core_clock), .read_reset(core_unit_reset[COPY_RECORDS_B]),
    .read_valid(record_valid[1]), .read_ready(record_ready[1]), .read_data(record_message[1]),
    .read_peer_reset(record_peer_reset[1])
  );

  // Line store and SRAM controller
  logic [1:0] request_valid, request_ready, return_valid, return_ready, sram_aborted;
  read_request_t [1:0] request_data;
  read_return_t [1:0] return_data;
  line_status_t [1:0] line_status;

  line_store line_store (
    .camera_clock({cam_b_clock, cam_a_clock}), .camera_reset({cam_b_reset, cam_a_reset}),
    .camera_unit_reset(camera_unit_reset),
    .line_write, .line_data, .line_ready,
    .sram_clock, .sram_reset, .sram_config_reset,
    .sram_address, .sram_write_n, .sram_enable_n, .sram_dq_out, .sram_dq_oe,
    .sram_dq_delay_load_n, .sram_dq_delay_move, .sram_dq_delay_direction, .sram_dq_in,
    .cfg_write(cfg_write[DOMAIN_SRAM]), .cfg_read(cfg_read[DOMAIN_SRAM]),
    .cfg_address(cfg_address[DOMAIN_SRAM]), .cfg_write_data(cfg_write_data[DOMAIN_SRAM]),
    .cfg_read_data(cfg_read_data[DOMAIN_SRAM]), .cfg_ack(cfg_ack[DOMAIN_SRAM]),
    .core_clock, .core_reset(core_unit_reset[COPY_LINE_STORE]),
    .request_valid, .request_ready, .request_data,
    .return_valid, .return_ready, .return_data,
    .sram_aborted, .status(line_status)
  );

  // Core domain registers
  localparam int UNIT_CONTROL = 0;
  localparam int UNIT_CLASSIFIER = 1;
  localparam int UNIT_CUTTER_A = 2;
  localparam int UNIT_CUTTER_B = 3;
  localparam int UNIT_TIMING = 4;
  localparam int UNIT_EXPORT = 5;

  logic [7:0]       unit_write, unit_read, unit_ack;
  logic [15:0]      unit_address;
  logic [31:0]      unit_write_data;
  logic [7:0][31:0] unit_read_data;

  cfg_split #(.UNIT_BITS(3)) core_registers_split (
    .clock(core_clock), .reset(core_config_reset),
    .cfg_write(cfg_write[DOMAIN_CORE]), .cfg_read(cfg_read[DOMAIN_CORE]),
    .cfg_address(cfg_address[DOMAIN_CORE]), .cfg_write_data(cfg_write_data[DOMAIN_CORE]),
    .cfg_read_data(cfg_read_data[DOMAIN_CORE]), .cfg_ack(cfg_ack[DOMAIN_CORE]),
    .unit_write, .unit_read, .unit_address, .unit_write_data, .unit_read_data, .unit_ack
  );

  // Answer the two unused units a cycle later, reading 0
  logic [7:6] unused_unit_ack;

  always_ff @(posedge core_clock) begin
    if (core_config_reset)
      unused_unit_ack <= '0;
    else
      unused_unit_ack <= unit_write[7:6] | unit_read[7:6];
  end

  assign unit_ack[7:6] = unused_unit_ack;
  assign unit_read_data[7:6] = '0;

  core_registers timing (
    .clock(core_clock), .config_reset(core_config_reset),
    .trigger_period, .exsync_width, .trigger_enable,
    .position, .time_now, .camera_good, .camera_count, .camera_in_reset(camera_reset_at_core),
    .cfg_write(unit_write[UNIT_TIMING]), .cfg_read(unit_read[UNIT_TIMING]),
    .cfg_address(unit_address), .cfg_write_data(unit_write_data),
    .cfg_read_data(unit_read_data[UNIT_TIMING]), .cfg_ack(unit_ack[UNIT_TIMING])
  );

  // Cutters
  logic [1:0] cut_valid, cut_ready, cut_done, cut_aborted, cut_line_missing;
  cut_view_t [1:0] cut_view;
  logic [31:0] cut_number;
  logic cut_buffer;
  logic [1:0] patch_write_enable, patch_write_buffer;
  logic [1:0][4:0] patch_write_row, patch_write_column;
  pixel_t [1:0] patch_write_pixel;

  cutter #(.VIEW(1'b0)) cutter_a (
    .clock(core_clock), .reset(core_unit_reset[COPY_CUTTER_A]),
    .config_reset(core_unit_config_reset[CONFIG_CUTTER_A]),
    .job_valid(cut_valid[0]), .job_ready(cut_ready[0]), .job(cut_view[0]), .job_buffer(cut_buffer),
    .done(cut_done[0]), .done_line_store(cut_line_missing[0]), .done_aborted(cut_aborted[0]),
    .status(line_status[0]), .sram_aborted(sram_aborted[0]),
    .request_valid(request_valid[0]), .request_ready(request_ready[0]), .request_data(request_data[0]),
    .return_valid(return_valid[0]), .return_ready(return_ready[0]), .return_data(return_data[0]),
    .patch_write_enable(patch_write_enable[0]), .patch_write_buffer(patch_write_buffer[0]),
    .patch_write_row(patch_write_row[0]), .patch_write_column(patch_write_column[0]),
    .patch_write_pixel(patch_write_pixel[0]),
    .cfg_write(unit_write[UNIT_CUTTER_A]), .cfg_read(unit_read[UNIT_CUTTER_A]),
    .cfg_address(unit_address), .cfg_write_data(unit_write_data),
    .cfg_read_data(unit_read_data[UNIT_CUTTER_A]), .cfg_ack(unit_ack[UNIT_CUTTER_A])
  );

  cutter #(.VIEW(1'b1)) cutter_b (
    .clock(core_clock), .reset(core_unit_reset[COPY_CUTTER_B]),
    .config_reset(core_unit_config_reset[CONFIG_CUTTER_B]),
    .job_valid(cut_valid[1]), .job_ready(cut_ready[1]), .job(cut_view[1]), .job_buffer(cut_buffer),
    .done(cut_done[1]), .done_line_store(cut_line_missing[1]), .done_aborted(cut_aborted[1]),
    .status(line_status[1]), .sram_aborted(sram_aborted[1]),
    .request_valid(request_valid[1]), .request_ready(request_ready[1]), .request_data(request_data[1]),
    .return_valid(return_valid[1]), .return_ready(return_ready[1]), .return_data(return_data[1]),
    .patch_write_enable(patch_write_enable[1]), .patch_write_buffer(patch_write_buffer[1]),
    .patch_write_row(patch_write_row[1]), .patch_write_column(patch_write_column[1]),
    .patch_write_pixel(patch_write_pixel[1]),
    .cfg_write(unit_write[UNIT_CUTTER_B]), .cfg_read(unit_read[UNIT_CUTTER_B]),
    .cfg_address(unit_address), .cfg_write_data(unit_write_data),
    .cfg_read_data(unit_read_data[UNIT_CUTTER_B]), .cfg_ack(unit_ack[UNIT_CUTTER_B])
  );

  // Classifier with the patch RAM
  logic classify_start, classify_buffer, classify_busy, classify_done;
  logic [7:0][31:0] classify_scores;
  logic [2:0] classify_class;
  logic [9:0] export_address;
  pixel_t [1:0] export_pixel;
  logic patch_released;

  classifier classifier (
    .clock(core_clock), .reset(core_unit_reset[COPY_CLASSIFIER]),
    .config_reset(core_unit_config_reset[CONFIG_CLASSIFIER]),
    .patch_write_enable, .patch_write_buffer, .patch_write_row, .patch_write_column,
    .patch_write_pixel,
    .export_address, .export_pixel, .patch_released,
    .start(classify_start), .start_buffer(classify_buffer), .busy(classify_busy),
    .done(classify_done), .scores(classify_scores), .class_index(classify_class),
    .cfg_write(unit_write[UNIT_CLASSIFIER]), .cfg_read(unit_read[UNIT_CLASSIFIER]),
    .cfg_address(unit_address), .cfg_write_data(unit_write_data),
    .cfg_read_data(unit_read_data[UNIT_CLASSIFIER]), .cfg_ack(unit_ack[UNIT_CLASSIFIER])
  );

  // Pairing, admission, valve links and results
  logic [1:0] view_lost;
  logic result_valid, result_ready, result_last;
  logic lost_valid, lost_ready;
  logic [15:0] lost_count;
  logic [31:0] result_data;
  logic control_result_valid, control_result_ready, control_result_last;
  logic [31:0] control_result_data;
  logic result_plenty;

  assign view_lost = ~camera_good | camera_reset_at_core;

  core_control control (
    .clock(core_clock), .reset(core_unit_reset[COPY_CONTROL]),
    .config_reset(core_unit_config_reset[CONFIG_CONTROL]),
    .record_valid, .record_ready, .record_message, .record_peer_reset, .view_lost,
    .trigger, .trigger_position(position), .trigger_time, .time_now,
    .cut_valid, .cut_ready, .cut_view, .cut_number, .cut_buffer,
    .cut_done, .cut_aborted, .cut_line_missing,
    .classify_start, .classify_buffer, .classify_busy, .classify_done,
    .classify_scores, .classify_class,
    .valve_clock_rise, .valve_clock_fall, .valve_data_rise, .valve_data_fall,
    .result_valid(control_result_valid), .result_ready(control_result_ready),
    .result_data(control_result_data), .result_last(control_result_last),
    .lost_valid, .lost_ready, .lost_count,
    .cfg_write(unit_write[UNIT_CONTROL]), .cfg_read(unit_read[UNIT_CONTROL]),
    .cfg_address(unit_address), .cfg_write_data(unit_write_data),
    .cfg_read_data(unit_read_data[UNIT_CONTROL]), .cfg_ack(unit_ack[UNIT_CONTROL])
  );

  // Register the result stream between core control and the host path's FIFO
  // The FIFO sits beside the host path, so its ready would otherwise cross the
  // die into the result writer's word shift in the same cycle.
  line_store_skid #(.WIDTH(33), .DEPTH(2)) result_slice (
    .clock(core_clock), .reset(core_unit_reset[COPY_CONTROL]),
    .in_valid(control_result_valid), .in_ready(control_result_ready),
    .in_data({control_result_last, control_result_data}),
    .out_valid(result_valid), .out_plenty(result_plenty), .out_ready(result_ready),
    .out_data({result_last, result_data})
  );

  // Objects lost to a core reset, into the host domain
  logic lost_update;
  logic [15:0] lost_objects;

  cdc_held_register #(.WIDTH(16)) lost_crossing (
    .source_clock(core_clock), .source_reset(core_unit_reset[COPY_CONTROL]),
    .source_write(lost_valid && lost_ready), .source_value(lost_count), .source_ready(lost_ready),
    .target_clock(host_clock), .target_reset(host_reset),
    .target_update(lost_update), .target_value(lost_objects)
  );

  // Patch records from the patch RAM
  logic patch_valid, patch_ready, patch_last, patch_enable;
  logic [31:0] patch_data;

  patch_export patch_export (
    .clock(core_clock), .reset(core_unit_reset[COPY_EXPORT]),
    .config_reset(core_unit_config_reset[CONFIG_EXPORT]),
    .patch_enable,
    .classify_start, .classify_busy, .cut_number,
    .patch_released, .export_address, .export_pixel,
    .result_valid, .result_ready, .result_data, .result_last,
    .patch_valid, .patch_ready, .patch_data, .patch_last,
    .cfg_write(unit_write[UNIT_EXPORT]), .cfg_read(unit_read[UNIT_EXPORT]),
    .cfg_address(unit_address), .cfg_write_data(unit_write_data),
    .cfg_read_data(unit_read_data[UNIT_EXPORT]), .cfg_ack(unit_ack[UNIT_EXPORT])
  );

  // Host path
  host_path #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) host (
    .host_clock, .host_reset,
    .rx_clock, .rx_data, .rx_ctl, .tx_data, .tx_ctl,
    .mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_reset,
    .cam_a_sertc, .cam_a_sertfg, .cam_b_sertc, .cam_b_sertfg,
    .domain_reset_request(reset_request), .domain_clock, .domain_reset,
    .cfg_write, .cfg_read, .cfg_address, .cfg_write_data, .cfg_ack, .cfg_read_data,
    .result_valid, .result_ready, .result_data, .result_last,
    .patch_valid, .patch_ready, .patch_data, .patch_last, .patch_enable,
    .lost_update, .lost_objects
  );

  // Mark outputs that nothing reads yet: the camera line status is not reported
  // to the host, and the result slice's fill flag has no user
  logic unused_status;
  assign unused_status = ^{camera_locked, camera_line_start, camera_bad_line,
                           record_write_peer_reset, result_plenty};

  // Status lights
  always_ff @(posedge core_clock) begin
    led <= {position.line[12], camera_good[1], camera_good[0], !core_config_reset};
  end

endmodule
