// Patch record export

module patch_export
  import sorter_pkg::*;
(
  input  logic          clock,
  input  logic          reset,
  input  logic          config_reset,

  input  logic          patch_enable,

  input  logic          classify_start,
  input  logic          classify_busy,
  input  logic [31:0]   cut_number,

  input  logic          patch_released,
  output logic [9:0]    export_address,
  input  pixel_t [1:0]  export_pixel,

  input  logic          result_valid,
  input  logic          result_ready,
  input  logic [31:0]   result_data,
  input  logic          result_last,

  output logic          patch_valid,
  input  logic          patch_ready,
  output logic [31:0]   patch_data,
  output logic          patch_last,

  input  logic          cfg_write,
  input  logic          cfg_read,
  input  logic [15:0]   cfg_address,
  input  logic [31:0]   cfg_write_data,
  output logic [31:0]   cfg_read_data,
  output logic          cfg_ack
);

  localparam int PATCH_BYTES = 6144;
  localparam int PAYLOAD_WORDS = PATCH_BYTES / 4;
  localparam int RECORD_WORDS = PAYLOAD_WORDS + 2;
  localparam logic [7:0] RECORD_PATCH = 8'h02;

  // Cycles from export_address to export_pixel through the patch RAM's port B
  localparam int READ_LATENCY = 3;

  localparam logic [15:0] RECORDS_ADDRESS = 16'h0000;
  localparam logic [15:0] SKIPPED_ADDRESS = 16'h0001;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0002;

  typedef enum logic [1:0] {
    STORE_IDLE,
    STORE_COPY,
    STORE_WAIT,
    STORE_SEND
  } store_state_t;

  // Synchronize the host's enable
  (* async_reg = "true" *) logic [1:0] enable_chain;

  always_ff @(posedge clock) begin
    if (config_reset) enable_chain <= '0;
    else enable_chain <= {enable_chain[0], patch_enable};
  end

  // Note the job and cause of every result record
  logic [5:0] result_word;
  logic [31:0] result_number;
  logic [3:0] result_cause;
  logic result_event;
  logic event_classified;

  always_ff @(posedge clock) begin
    result_event <= 1'b0;
    if (reset) begin
      result_word <= '0;
    end else if (result_valid && result_ready) begin
      if (result_word == 6'd1) result_number <= result_data;
      if (result_word == 6'd2) result_cause <= result_data[3:0];
      if (result_last) begin
        result_word <= '0;
        result_event <= 1'b1;
      end else if (result_word != '1) begin
        result_word <= result_word + 6'd1;
      end
    end
    event_classified <= result_cause == 4'd0;
  end

  // Store slot and the job the classifier holds
  store_state_t store_state, store_state_next;
  logic [31:0] store_number;
  logic store_result_seen;
  logic store_classified;

  logic armed;
  logic armed_released;
  logic armed_late;
  logic [31:0] armed_number;

  logic store_match;
  logic armed_match;
  logic copy_start;
  logic copy_done;
  logic copy_abort;
  logic armed_lost;
  logic send_done;

  // Register the classifier's start and its job number twice and the patch
  // release once, because they come from the job sequencer and the
  // classifier across the die. The arm falls in the job's second cycle and
  // the copy starts and stops a cycle later, long before the job's patch is
  // released or its result record arrives.
  logic start_seen;
  logic [31:0] start_number;
  logic arm;
  logic [31:0] arm_number;
  logic released;

  always_ff @(posedge clock) begin
    start_seen <= !reset && classify_start && !classify_busy;
    start_number <= cut_number;
    arm <= !reset && start_seen;
    arm_number <= start_number;
    released <= patch_released;
  end

  // Compare the record's job with the numbers that hold in the next cycle, so
  // that the event meets a registered match. The number stays until the next
  // record's word 1, at least two cycles after the event.
  logic store_hit, armed_hit;

  always_ff @(posedge clock) begin
    store_hit <= copy_start ? result_number == armed_number : result_number == store_number;
    armed_hit <= arm ? result_number == arm_number : result_number == armed_number;
  end

  assign store_match = result_event && store_hit && (store_state == STORE_COPY || store_state == STORE_WAIT);
  assign armed_match = result_event && armed_hit;
  assign copy_start = armed && released && !armed_late && !armed_match
                      && (store_state == STORE_IDLE || (store_state == STORE_WAIT && !store_match));
  assign copy_abort = store_state == STORE_COPY && !released;
  assign armed_lost = armed && armed_released && !released;

  // Copy one byte a cycle in record order
  // Byte i is channel i[12:10] at pixel i[9:0], and the pixel address of both
  // views equals i[9:0], so the copy index is the patch RAM address as well.
  logic issue_active;
  logic [12:0] issue_index;
  logic [READ_LATENCY-1:0] tag_valid;
  logic [READ_LATENCY-1:0][12:0] tag_index;

  assign export_address = issue_index[9:0];

  always_ff @(posedge clock) begin
    if (reset || copy_abort) begin
      issue_active <= 1'b0;
      tag_valid <= '0;
    end else begin
      if (copy_start) issue_active <= 1'b1;
      else if (issue_index == 13'(PATCH_BYTES - 1)) issue_active <= 1'b0;
      tag_valid <= {tag_valid[READ_LATENCY-2:0], issue_active};
    end
    if (copy_start) issue_index <= '0;
    else if (issue_active) issue_index <= issue_index + 13'd1;
    tag_index <= {tag_index[READ_LATENCY-2:0], issue_index};
  end

  // Pick the channel's byte and write whole words
  logic [12:0] byte_index;
  logic [2:0] channel;
  logic [7:0] byte_value;
  logic [2:0][7:0] word_bytes;
  logic store_write;
  logic store_write_last;
  logic [10:0] store_write_address;
  logic [31:0] store_write_data;

  assign byte_index = tag_index[READ_LATENCY-1];
  assign channel = byte_index[12:10];

  always_comb begin
    case (channel)
      3'd0: byte_value = export_pixel[0][7:0];
      3'd1: byte_value = export_pixel[0][15:8];
      3'd2: byte_value = export_pixel[0][23:16];
      3'd3: byte_value = export_pixel[1][7:0];
      3'd4: byte_value = export_pixel[1][15:8];
      default: byte_value = export_pixel[1][23:16];
    endcase
  end

  always_ff @(posedge clock) begin
    if (tag_valid[READ_LATENCY-1] && byte_index[1:0] != 2'd3) word_bytes[byte_index[1:0]] <= byte_value;
    store_write <= !reset && !copy_abort && tag_valid[READ_LATENCY-1] && byte_index[1:0] == 2'd3;
    store_write_address <= byte_index[12:2];
    store_write_last <= byte_index[12:2] == 11'(PAYLOAD_WORDS - 1);
    store_write_data <= {byte_value, word_bytes[2], word_bytes[1], word_bytes[0]};
  end

  assign copy_done = store_write && store_write_last;

  // Send the record, the whole pipeline held while ready is low
  logic send_valid, send_ready, send_last;
  logic [31:0] send_data;
  logic advance;
  logic send_issue;
  logic [10:0] send_index;
  logic [10:0] read_word;
  logic first_valid, first_header, first_number, first_last;
  logic [1:0] first_bank;
  logic second_valid, second_header, second_number, second_last;
  logic [1:0] second_bank;
  logic [2:0][31:0] bank_data, bank_held;

  assign advance = !send_valid || send_ready;
  assign read_word = send_index - 11'd2;
  assign send_done = send_valid && send_ready && send_last;

  always_ff @(posedge clock) begin
    if (reset) begin
      send_issue <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      send_valid <= 1'b0;
    end else begin
      if (store_state != STORE_SEND && store_state_next == STORE_SEND) begin
        send_issue <= 1'b1;
        send_index <= '0;
      end else if (advance && send_issue) begin
        send_index <= send_index + 11'd1;
        if (send_index == 11'(RECORD_WORDS - 1)) send_issue <= 1'b0;
      end
      if (advance) begin
        first_valid <= send_issue;
        second_valid <= first_valid;
        send_valid <= second_valid;
      end
    end
    if (advance) begin
      first_header <= send_index == 11'd0;
      first_number <= send_index == 11'd1;
      first_last <= send_index == 11'(RECORD_WORDS - 1);
      first_bank <= read_word[10:9];
      second_header <= first_header;
      second_number <= first_number;
      second_last <= first_last;
      second_bank <= first_bank;
      bank_held <= bank_data;
      send_last <= second_last;
      if (second_header) send_data <= {8'h00, RECORD_PATCH, 16'(RECORD_WORDS)};
      else if (second_number) send_data <= store_number;
      else send_data <= bank_held[second_bank];
    end
  end

  // Keep a word that the host side did not take in a skid register, so that
  // the host's ready, which comes from the patch store's full flag across the
  // die, reaches only the skid and output registers and not the pipeline's
  // wide enable. A record counts as sent once its last word has left the
  // pipeline, because the skid register holds it from then on.
  logic skid_valid, skid_last;
  logic [31:0] skid_data;

  assign send_ready = !skid_valid;
  assign patch_valid = skid_valid || send_valid;
  assign patch_data = skid_valid ? skid_data : send_data;
  assign patch_last = skid_valid ? skid_last : send_last;

  always_ff @(posedge clock) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (patch_ready) skid_valid <= 1'b0;
    end else if (send_valid && !patch_ready) begin
      skid_valid <= 1'b1;
    end
    if (!skid_valid) begin
      skid_data <= send_data;
      skid_last <= send_last;
    end
  end

  // Store banks of 512 words, each output registered before the select
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    (* no_rw_check *)
    logic [31:0] memory [512];

    always_ff @(posedge clock) begin
      if (store_write && store_write_address[10:9] == 2'(bank))
        memory[store_write_address[8:0]] <= store_write_data;
      if (advance) bank_data[bank] <= memory[read_word[8:0]];
    end
  end

  // Hand the store from copy to send
  logic result_known;
  logic result_classified;
  logic skip;

  assign result_known = store_match || store_result_seen;
  assign result_classified = store_match ? event_classified : store_classified;

  always_comb begin
    store_state_next = store_state;
    case (store_state)
      STORE_IDLE: if (copy_start) store_state_next = STORE_COPY;
      STORE_COPY: begin
        if (copy_abort) store_state_next = STORE_IDLE;
        else if (copy_done && !result_known) store_state_next = STORE_WAIT;
        else if (copy_done && result_classified) store_state_next = STORE_SEND;
        else if (copy_done) store_state_next = STORE_IDLE;
      end
      STORE_WAIT: begin
        if (store_match && event_classified) store_state_next = STORE_SEND;
        else if (store_match) store_state_next = STORE_IDLE;
        else if (copy_start) store_state_next = STORE_COPY;
      end
      default: if (send_done) store_state_next = STORE_IDLE;
    endcase
  end

  // Count skipped jobs
  assign skip = copy_abort || (copy_start && store_state == STORE_WAIT) || (armed_lost && !armed_late);

  always_ff @(posedge clock) begin
    if (reset) begin
      store_state <= STORE_IDLE;
      armed <= 1'b0;
    end else begin
      store_state <= store_state_next;
      if (copy_start) begin
        store_number <= armed_number;
        store_result_seen <= 1'b0;
      end else if (store_match) begin
        store_result_seen <= 1'b1;
        store_classified <= event_classified;
      end

      if (arm) begin
        armed <= enable_chain[1];
        armed_number <= arm_number;
        armed_released <= 1'b0;
        armed_late <= 1'b0;
      end else begin
        if (released) armed_released <= 1'b1;
        if (armed_match) armed_late <= 1'b1;
        if (copy_start || armed_lost) armed <= 1'b0;
      end
    end
  end

  // Registers
  // Count a cycle late, because the send and skip terms come from the host's
  // ready and the classifier's release, both across the die
  logic [31:0] records_sent;
  logic [31:0] records_skipped;
  logic count_sent, count_skipped;

  always_ff @(posedge clock) begin
    count_sent <= !reset && send_done;
    count_skipped <= !reset && skip;
  end

  always_ff @(posedge clock) begin
    if (config_reset) begin
      records_sent <= '0;
      records_skipped <= '0;
    end else begin
      if (count_sent) records_sent <= records_sent + 32'd1;
      if (count_skipped) records_skipped <= records_skipped + 32'd1;
    end
  end

  always_ff @(posedge clock) begin
    cfg_ack <= !config_reset && (cfg_write || cfg_read);
    cfg_read_data <= '0;
    if (cfg_read) begin
      case (cfg_address)
        RECORDS_ADDRESS: cfg_read_data <= records_sent;
        SKIPPED_ADDRESS: cfg_read_data <= records_skipped;
        STATUS_ADDRESS: cfg_read_data <= {28'd0, armed, store_state, enable_chain[1]};
        default: cfg_read_data <= '0;
      endcase
    end
  end

endmodule
