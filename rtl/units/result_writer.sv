// Result record stream to the host

module result_writer
  import sorter_pkg::*;
  import pairing_pkg::*;
(
  input  logic              clock,
  input  logic              reset,

  input  logic              entry_valid,
  output logic              entry_ready,
  input  result_entry_t     entry,

  output logic                       store_request,
  output handle_t                    store_handle,
  output logic                       store_upper,
  input  logic                       store_grant,
  input  logic                       store_valid,
  input  logic [RECORD_ROW_BITS-1:0] store_data,

  output logic              handle_free,
  output handle_t           free_handle,

  output logic              result_valid,
  input  logic              result_ready,
  output logic [31:0]       result_data,
  output logic              result_last
);

  typedef enum logic [1:0] {
    WRITE_PASS,
    WRITE_REQUEST,
    WRITE_WAIT,
    WRITE_RECORD
  } write_state_t;

  write_state_t state;
  logic passing;
  logic [RECORD_WORDS-RECORD_LOW_WORDS-1:0][31:0] record;
  logic [3:0] word;
  logic upper;
  logic final_record;
  logic absent;
  handle_t handle;
  logic can_load;

  // Take every entry in the pass state, so the queue's ready comes from a
  // flop and the output handshake. A record's place is held in registers.
  assign can_load = !result_valid || result_ready;
  assign entry_ready = !reset && passing && can_load;
  assign store_request = state == WRITE_REQUEST;
  assign store_handle = handle;
  assign store_upper = upper;
  assign free_handle = handle;

  // Free the handle a cycle after its last row arrives. The handle register
  // holds until the next record entry, eight words later at the earliest.
  always_ff @(posedge clock) handle_free <= !reset && state == WRITE_WAIT && store_valid && upper;

  // Load a row from the store and send its words by index, so that the
  // host's ready reaches the word counter and the output word only, not the
  // whole row. The word at the index and the one after it are selected a
  // cycle ahead, from the row as it arrives or from the index register, and
  // a flag tells whether the index moved since, so the output word is one
  // LUT behind registers and the index's wide selection has a cycle of its own.
  logic [2:0] row_word;
  logic [31:0] word_at_index, word_after_index;
  logic index_moved;

  always_ff @(posedge clock) begin
    if (state == WRITE_WAIT && store_valid) begin
      record <= upper ? $bits(record)'(store_data) : $bits(record)'(store_data[RECORD_LOW_BITS-1:0]);
      word_at_index <= store_data[31:0];
      word_after_index <= store_data[63:32];
    end else begin
      word_at_index <= record[row_word];
      word_after_index <= record[row_word + 1'b1];
    end
    index_moved <= state == WRITE_RECORD && can_load;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= WRITE_PASS;
      passing <= 1'b1;
      result_valid <= 1'b0;
      result_last <= 1'b0;
      word <= '0;
    end else begin
      if (result_valid && result_ready) result_valid <= 1'b0;
      case (state)
        WRITE_PASS: begin
          if (entry_valid && can_load) begin
            if (entry.kind == RESULT_DATA) begin
              result_valid <= 1'b1;
              result_data <= entry.data;
              result_last <= 1'b0;
            end else begin
              final_record <= entry.kind == RESULT_RECORD_LAST;
              handle <= entry.data[HANDLE_BITS-1:0];
              absent <= !entry.data[HANDLE_BITS];
              word <= '0;
              row_word <= '0;
              upper <= 1'b0;
              passing <= 1'b0;
              if (entry.data[HANDLE_BITS]) state <= WRITE_REQUEST;
              else state <= WRITE_RECORD;
            end
          end
        end

        WRITE_REQUEST: if (store_grant) state <= WRITE_WAIT;

        WRITE_WAIT: if (store_valid) begin
          row_word <= '0;
          state <= WRITE_RECORD;
        end

        // Send the record's words in order, fetching the upper row after
        // word 6, or zeros for a missing view
        WRITE_RECORD: begin
          if (can_load) begin
            result_valid <= 1'b1;
            result_data <= absent ? 32'd0 : index_moved ? word_after_index : word_at_index;
            result_last <= final_record && word == 4'(RECORD_WORDS - 1);
            word <= word + 1'b1;
            row_word <= row_word + 1'b1;
            if (word == 4'(RECORD_LOW_WORDS - 1) && !absent) begin
              upper <= 1'b1;
              state <= WRITE_REQUEST;
            end
            if (word == 4'(RECORD_WORDS - 1)) begin
              passing <= 1'b1;
              state <= WRITE_PASS;
            end
          end
        end
      endcase
    end
  end

endmodule
