// Core-domain control

module core_control
  import sorter_pkg::*;
  import pairing_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   config_reset,

  input  logic [1:0]             record_valid,
  output logic [1:0]             record_ready,
  input  record_message_t [1:0]  record_message,
  input  logic [1:0]             record_peer_reset,
  input  logic [1:0]             view_lost,

  input  logic                   trigger,
  input  line_position_t         trigger_position,
  input  logic [31:0]            trigger_time,
  input  logic [31:0]            time_now,

  output logic [1:0]             cut_valid,
  input  logic [1:0]             cut_ready,
  output cut_view_t [1:0]        cut_view,
  output logic [31:0]            cut_number,
  output logic                   cut_buffer,
  input  logic [1:0]             cut_done,
  input  logic [1:0]             cut_aborted,
  input  logic [1:0]             cut_line_missing,

  output logic                   classify_start,
  output logic                   classify_buffer,
  input  logic                   classify_busy,
  input  logic                   classify_done,
  input  logic [7:0][31:0]       classify_scores,
  input  logic [2:0]             classify_class,

  output logic [1:0]             valve_clock_rise,
  output logic [1:0]             valve_clock_fall,
  output logic [1:0]             valve_data_rise,
  output logic [1:0]             valve_data_fall,

  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [31:0]            result_data,
  output logic                   result_last,

  output logic                   lost_valid,
  input  logic                   lost_ready,
  output logic [15:0]            lost_count,

  input  logic                   cfg_write,
  input  logic                   cfg_read,
  input  logic [15:0]            cfg_address,
  input  logic [31:0]            cfg_write_data,
  output logic [31:0]            cfg_read_data,
  output logic                   cfg_ack
);

  // Register addresses
  localparam logic [15:0] ADDRESS_WINDOW = 16'h0000;
  localparam logic [15:0] ADDRESS_CUT_BOUND = 16'h0001;
  localparam logic [15:0] ADDRESS_ARRAY_BOUND = 16'h0002;
  localparam logic [15:0] ADDRESS_COMMAND_MARGIN = 16'h0003;
  localparam logic [15:0] ADDRESS_DEFAULT_ACTION = 16'h0004;
  localparam logic [15:0] ADDRESS_COUNTER_CLEAR = 16'h0005;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0006;
  localparam logic [15:0] ADDRESS_PEAKS = 16'h0007;
  localparam logic [15:0] ADDRESS_RECORD_PEAK = 16'h0008;
  localparam logic [15:0] ADDRESS_VALVE_TABLE = 16'h0010;
  localparam logic [15:0] ADDRESS_CAUSE_COUNT = 16'h0020;
  localparam logic [15:0] ADDRESS_LATE_RESULTS = 16'h002A;
  localparam logic [15:0] ADDRESS_COMMANDS_LINK0 = 16'h002B;
  localparam logic [15:0] ADDRESS_COMMANDS_LINK1 = 16'h002C;
  localparam int CAUSES = 10;

  // Configuration, on the power-on reset only
  logic [3:0] window;
  logic [31:0] cut_bound;
  logic [31:0] array_bound;
  logic [31:0] command_margin;
  logic [7:0] default_action;
  logic [7:0][7:0] valve_table;

  // Pairing and the record store
  logic handle_available;
  handle_t handle_next;
  logic handle_take;
  object_record_t store_record;
  logic handle_free;
  handle_t free_handle;
  logic [1:0] store_request;
  handle_t [1:0] store_handle;
  logic [1:0] store_upper;
  logic [1:0] store_grant;
  logic [1:0] store_valid;
  logic [RECORD_ROW_BITS-1:0] store_data;
  logic [9:0] records_live;
  logic formed_valid;
  logic formed_ready;
  job_t formed;
  logic [1:0] lost;
  logic [1:0][6:0] table_count;
  logic engine_busy;
  logic object_accepted;
  logic pair_formed;

  // Give each part its own reset copy, placed beside it. One shared net
  // spanned the die, and synthesis merged its ready terms across the parts.
  localparam int PART_PAIRING = 0, PART_STORE = 1, PART_FORMED = 2, PART_ADMISSION = 3,
    PART_ADMITTED = 4, PART_SEQUENCER = 5, PART_ROUTER = 6, PART_RESULTS = 7, PART_WRITER = 8,
    PART_LINK0 = 9, PART_LINK1 = 10, PART_COUNTS = 11, PARTS = 12;
  logic [PARTS-1:0] part_reset;

  reset_fanout #(.COPIES(PARTS)) part_reset_fanout (.clock(clock), .reset(reset), .copies(part_reset));

  pairing pairing (
    .clock(clock),
    .reset(part_reset[PART_PAIRING]),
    .window_setting(window),
    .trigger(trigger),
    .trigger_line(trigger_position.line),
    .channel_valid(record_valid),
    .channel_ready(record_ready),
    .channel_message(record_message),
    .channel_peer_reset(record_peer_reset),
    .view_lost(view_lost),
    .handle_available(handle_available),
    .handle_next(handle_next),
    .handle_take(handle_take),
    .store_record(store_record),
    .job_valid(formed_valid),
    .job_ready(formed_ready),
    .job(formed),
    .object_accepted(object_accepted),
    .pair_formed(pair_formed),
    .lost(lost),
    .table_count(table_count),
    .engine_busy(engine_busy)
  );

  result_store store (
    .clock(clock),
    .reset(part_reset[PART_STORE]),
    .handle_available(handle_available),
    .handle_next(handle_next),
    .handle_take(handle_take),
    .write_record(store_record),
    .handle_free(handle_free),
    .free_handle(free_handle),
    .read_request(store_request),
    .read_handle(store_handle),
    .read_upper(store_upper),
    .read_grant(store_grant),
    .read_valid(store_valid),
    .read_data(store_data),
    .live(records_live)
  );

  // Formed jobs wait here for the trigger that their admission needs
  logic pending_valid;
  logic pending_ready;
  job_t pending;

  pairing_fifo #(.WIDTH($bits(job_t)), .DEPTH_LOG2(4), .DIRECT_READ(1)) formed_queue (
    .clock(clock),
    .reset(part_reset[PART_FORMED]),
    .write_valid(formed_valid),
    .write_ready(formed_ready),
    .write_data(formed),
    .read_valid(pending_valid),
    .read_ready(pending_ready),
    .read_data(pending),
    .count()
  );

  // Admission and the admitted job queue
  logic admitted_write;
  logic admitted_space;
  admitted_t admitted_job;
  logic default_valid;
  logic default_ready;
  decision_t default_decision;
  logic queued_valid;
  logic queued_ready;
  admitted_t queued;
  logic [6:0] queued_count;

  admission admission (
    .clock(clock),
    .reset(part_reset[PART_ADMISSION]),
    .cut_bound_setting(cut_bound),
    .array_bound_setting(array_bound),
    .command_margin_setting(command_margin),
    .trigger(trigger),
    .trigger_line(trigger_position.line),
    .trigger_time(trigger_time),
    .time_now(time_now),
    .job_valid(pending_valid),
    .job_ready(pending_ready),
    .job(pending),
    .admitted_valid(admitted_write),
    .admitted_ready(admitted_space),
    .admitted(admitted_job),
    .default_valid(default_valid),
    .default_ready(default_ready),
    .default_decision(default_decision)
  );

  pairing_fifo #(.WIDTH($bits(admitted_t)), .DEPTH_LOG2(5), .DIRECT_READ(1)) admitted_queue (
    .clock(clock),
    .reset(part_reset[PART_ADMITTED]),
    .write_valid(admitted_write),
    .write_ready(admitted_space),
    .write_data(admitted_job),
    .read_valid(queued_valid),
    .read_ready(queued_ready),
    .read_data(queued),
    .count(queued_count)
  );

  // Cutters and classifier
  logic classified_valid;
  logic classified_ready;
  decision_t classified;
  logic late_result;

  job_sequencer sequencer (
    .clock(clock),
    .reset(part_reset[PART_SEQUENCER]),
    .time_now(time_now),
    .admitted_valid(queued_valid),
    .admitted_ready(queued_ready),
    .admitted(queued),
    .store_request(store_request[0]),
    .store_handle(store_handle[0]),
    .store_upper(store_upper[0]),
    .store_grant(store_grant[0]),
    .store_valid(store_valid[0]),
    .store_data(store_data),
    .cut_valid(cut_valid),
    .cut_ready(cut_ready),
    .cut_view(cut_view),
    .cut_number(cut_number),
    .cut_buffer(cut_buffer),
    .cut_done(cut_done),
    .cut_aborted(cut_aborted),
    .cut_line_missing(cut_line_missing),
    .classify_start(classify_start),
    .classify_buffer(classify_buffer),
    .classify_busy(classify_busy),
    .classify_done(classify_done),
    .classify_scores(classify_scores),
    .classify_class(classify_class),
    .decision_valid(classified_valid),
    .decision_ready(classified_ready),
    .decision(classified),
    .late_result(late_result)
  );

  // Decisions to the links and the result queue
  logic [1:0] link_classified_space;
  logic [1:0] link_default_space;
  logic [1:0] link_write;
  logic link_default;
  logic [31:0] link_word;
  logic result_space;
  logic result_write;
  result_entry_t result_entry;
  logic count_valid;
  logic [3:0] count_cause;
  logic entry_valid;
  logic entry_ready;
  result_entry_t entry;
  logic [10:0] result_count;

  result_router router (
    .clock(clock),
    .reset(part_reset[PART_ROUTER]),
    .time_now(time_now),
    .valve_table_setting(valve_table),
    .default_action_setting(default_action),
    .classified_valid(classified_valid),
    .classified_ready(classified_ready),
    .classified(classified),
    .default_valid(default_valid),
    .default_ready(default_ready),
    .default_decision(default_decision),
    .link_classified_space(link_classified_space),
    .link_default_space(link_default_space),
    .link_write(link_write),
    .link_default(link_default),
    .link_word(link_word),
    .result_space(result_space),
    .result_write(result_write),
    .result_entry(result_entry),
    .count_valid(count_valid),
    .count_cause(count_cause)
  );

  // One record needs 24 entries, and three more cover the writes still in flight
  always_ff @(posedge clock) result_space <= !part_reset[PART_RESULTS] && result_count <= 11'(514 - 27);

  pairing_fifo #(.WIDTH($bits(result_entry_t)), .DEPTH_LOG2(9), .FABRIC_OUTPUT(1)) result_queue (
    .clock(clock),
    .reset(part_reset[PART_RESULTS]),
    .write_valid(result_write),
    .write_ready(),
    .write_data(result_entry),
    .read_valid(entry_valid),
    .read_ready(entry_ready),
    .read_data(entry),
    .count(result_count)
  );

  result_writer writer (
    .clock(clock),
    .reset(part_reset[PART_WRITER]),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry(entry),
    .store_request(store_request[1]),
    .store_handle(store_handle[1]),
    .store_upper(store_upper[1]),
    .store_grant(store_grant[1]),
    .store_valid(store_valid[1]),
    .store_data(store_data),
    .handle_free(handle_free),
    .free_handle(free_handle),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last)
  );

  // Valve links
  logic [1:0][31:0] commands_sent;
  logic [1:0] command_begun;
  logic [1:0][1:0] command_halves;

  for (genvar link = 0; link < 2; link++) begin : g_link
    valve_link valve (
      .clock(clock),
      .reset(part_reset[PART_LINK0 + link]),
      .trigger(trigger),
      .trigger_line(trigger_position.line),
      .command_write(link_write[link]),
      .command_default(link_default),
      .command_word(link_word),
      .classified_space(link_classified_space[link]),
      .default_space(link_default_space[link]),
      .clock_rise(valve_clock_rise[link]),
      .clock_fall(valve_clock_fall[link]),
      .data_rise(valve_data_rise[link]),
      .data_fall(valve_data_fall[link]),
      .command_begun(command_begun[link]),
      .command_halves(command_halves[link])
    );
  end

  // Count the objects whose records have reached the unit and whose command
  // has not begun. A pair's two records are one object, and a command on both
  // links is counted on link 0.
  logic [2:0] open_change;
  logic [15:0] objects_open;
  logic [15:0] objects_next;
  logic [1:0] reset_age;

  assign objects_next = objects_open + {{13{open_change[2]}}, open_change};

  // Keep counting through the first cycle of a core reset, so that a record
  // taken in the cycle before the reset is still in the count, and clear the
  // count in the second, after it has been handed on. A core reset lasts at
  // least two cycles, as its reset synchronizer releases two clocks late.
  always_ff @(posedge clock) begin
    open_change <= 3'(object_accepted) - 3'(pair_formed) - 3'(command_begun[0])
                   - 3'(command_begun[1] && !command_halves[1][0]);
    if (part_reset[PART_COUNTS] && reset_age != 2'd0) objects_open <= '0;
    else objects_open <= objects_next;
  end

  // Keep the count of a core reset until the host side takes it
  logic lost_pending;
  logic [16:0] lost_sum;

  assign lost_sum = 17'(lost_count) + 17'(objects_next);
  assign lost_valid = lost_pending && !part_reset[PART_COUNTS];

  always_ff @(posedge clock) begin
    if (config_reset) begin
      reset_age <= 2'd2;
      lost_pending <= 1'b0;
      lost_count <= '0;
    end else begin
      if (!part_reset[PART_COUNTS]) reset_age <= 2'd0;
      else if (reset_age != 2'd2) reset_age <= reset_age + 1'b1;
      if (part_reset[PART_COUNTS] && reset_age == 2'd1 && objects_next != '0) begin
        lost_pending <= 1'b1;
        lost_count <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
      end else if (lost_valid && lost_ready) begin
        lost_pending <= 1'b0;
        lost_count <= '0;
      end
    end
  end

  // Count causes and keep the peaks
  logic [CAUSES-1:0][31:0] cause_count;
  logic [31:0] late_results;
  logic [1:0][6:0] table_peak;
  logic [6:0] queue_peak;
  logic [9:0] record_peak;
  logic counter_clear;

  // Take every register request into flip-flops beside the register file
  // first, because the register bridge's request arrives from across the die
  logic request_read, request_write;
  logic [15:0] request_address;
  logic [31:0] request_write_data;

  always_ff @(posedge clock) begin
    request_read <= cfg_read && !config_reset;
    request_write <= cfg_write && !config_reset;
    request_address <= cfg_address;
    request_write_data <= cfg_write_data;
  end

  // Register the clear too, because it resets every counter and peak
  always_ff @(posedge clock)
    counter_clear <= request_write && request_address == ADDRESS_COUNTER_CLEAR
                  && request_write_data[0];

  // Decode the cause first, then give each counter its own incrementer
  logic [CAUSES-1:0] cause_hit;

  always_ff @(posedge clock) begin
    for (int cause = 0; cause < CAUSES; cause++)
      cause_hit[cause] <= count_valid && count_cause == 4'(cause);
  end

  always_ff @(posedge clock) begin
    if (config_reset || counter_clear) begin
      cause_count <= '0;
      late_results <= '0;
      table_peak <= '0;
      queue_peak <= '0;
      record_peak <= '0;
      commands_sent <= '0;
    end else begin
      for (int cause = 0; cause < CAUSES; cause++)
        if (cause_hit[cause]) cause_count[cause] <= cause_count[cause] + 1'b1;
      if (late_result) late_results <= late_results + 1'b1;
      for (int view = 0; view < 2; view++)
        if (table_count[view] > table_peak[view]) table_peak[view] <= table_count[view];
      if (queued_count > queue_peak) queue_peak <= queued_count;
      if (records_live > record_peak) record_peak <= records_live;
      for (int link = 0; link < 2; link++)
        if (command_begun[link]) commands_sent[link] <= commands_sent[link] + 1'b1;
    end
  end

  // Sample the status a cycle ahead, because some of its fields are decoded
  // in the parts
  logic [31:0] status_value;

  always_ff @(posedge clock)
    status_value <= {2'd0, queued_count[5:0], 1'b0, table_count[1], 1'b0, table_count[0], 5'd0,
                     engine_busy, lost};

  // Register file, one entry per address below 0x0030
  localparam int REGISTERS = 48;
  logic [REGISTERS-1:0][31:0] register_value;

  always_comb begin
    register_value = '0;
    register_value[ADDRESS_WINDOW] = {28'd0, window};
    register_value[ADDRESS_CUT_BOUND] = cut_bound;
    register_value[ADDRESS_ARRAY_BOUND] = array_bound;
    register_value[ADDRESS_COMMAND_MARGIN] = command_margin;
    register_value[ADDRESS_DEFAULT_ACTION] = {24'd0, default_action};
    register_value[ADDRESS_STATUS] = status_value;
    register_value[ADDRESS_PEAKS] = {9'd0, queue_peak, 1'b0, table_peak[1], 1'b0, table_peak[0]};
    register_value[ADDRESS_RECORD_PEAK] = {22'd0, record_peak};
    for (int entry_index = 0; entry_index < 8; entry_index++)
      register_value[int'(ADDRESS_VALVE_TABLE) + entry_index] = {24'd0, valve_table[entry_index]};
    for (int cause = 0; cause < CAUSES; cause++)
      register_value[int'(ADDRESS_CAUSE_COUNT) + cause] = cause_count[cause];
    register_value[ADDRESS_LATE_RESULTS] = late_results;
    register_value[ADDRESS_COMMANDS_LINK0] = commands_sent[0];
    register_value[ADDRESS_COMMANDS_LINK1] = commands_sent[1];
  end

  // Decode the registered address into one flag for the upper ten bits and a
  // one-hot select from the lower six, each at most two LUTs deep
  logic [REGISTERS-1:0] read_select;
  logic address_known, answer_due, read_due;

  always_ff @(posedge clock) begin
    address_known <= request_address[15:6] == 10'd0;
    if (config_reset) begin
      read_select <= '0;
      answer_due <= 1'b0;
      read_due <= 1'b0;
    end else begin
      for (int index = 0; index < REGISTERS; index++)
        read_select[index] <= request_read && request_address[5:0] == 6'(index);
      answer_due <= request_read || request_write;
      read_due <= request_read;
    end
  end

  // Take the selected entry into the read data as an AND-OR. The entries go in
  // kept pairs, one LUT each, and the pairs in kept groups of four, because
  // synthesis otherwise chains the OR one LUT after another.
  localparam int PAIRS = REGISTERS / 2;
  localparam int GROUPS = PAIRS / 4;
  (* keep *) logic [PAIRS-1:0][31:0] pair_value;
  (* keep *) logic [GROUPS-1:0][31:0] group_value;
  logic [31:0] selected_value;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++)
      pair_value[pair] = (register_value[2*pair] & {32{read_select[2*pair]}})
                       | (register_value[2*pair+1] & {32{read_select[2*pair+1]}});
    selected_value = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_value[group] = pair_value[4*group] | pair_value[4*group+1] | pair_value[4*group+2]
                         | pair_value[4*group+3];
      selected_value = selected_value | group_value[group];
    end
  end

  // Clear the read data for an address above the register file through the
  // flip-flops' reset, which keeps that test out of the AND-OR
  always_ff @(posedge clock) begin
    if (config_reset)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= answer_due;
    if (config_reset || (read_due && !address_known))
      cfg_read_data <= '0;
    else if (read_due)
      cfg_read_data <= selected_value;
  end

  // Decode the written register a cycle ahead, so that each register's enable
  // and data come from flip-flops; the write still lands by the acknowledge
  logic write_window, write_cut_bound, write_array_bound, write_command_margin;
  logic write_default_action, write_valve_table;
  logic [2:0] write_valve_index;
  logic [31:0] write_data;

  always_ff @(posedge clock) begin
    write_window <= request_write && request_address == ADDRESS_WINDOW;
    write_cut_bound <= request_write && request_address == ADDRESS_CUT_BOUND;
    write_array_bound <= request_write && request_address == ADDRESS_ARRAY_BOUND;
    write_command_margin <= request_write && request_address == ADDRESS_COMMAND_MARGIN;
    write_default_action <= request_write && request_address == ADDRESS_DEFAULT_ACTION;
    write_valve_table <= request_write && request_address[15:3] == ADDRESS_VALVE_TABLE[15:3];
    write_valve_index <= request_address[2:0];
    write_data <= request_write_data;
  end

  // Write the configuration
  always_ff @(posedge clock) begin
    if (config_reset) begin
      window <= 4'd8;
      cut_bound <= 32'd7200;
      array_bound <= 32'd18000;
      command_margin <= 32'd1200;
      default_action <= 8'h0F;
      for (int entry_index = 0; entry_index < 8; entry_index++)
        valve_table[entry_index] <= 8'(8'h11 + entry_index);
    end else begin
      if (write_window) window <= write_data[3:0];
      if (write_cut_bound) cut_bound <= write_data;
      if (write_array_bound) array_bound <= write_data;
      if (write_command_margin) command_margin <= write_data;
      if (write_default_action) default_action <= write_data[7:0];
      if (write_valve_table) valve_table[write_valve_index] <= write_data[7:0];
    end
  end

endmodule
