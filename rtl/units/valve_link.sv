// Valve link framer

module valve_link
  import sorter_pkg::*;
  import pairing_pkg::*;
(
  input  logic         clock,
  input  logic         reset,

  input  logic         trigger,
  input  line_number_t trigger_line,

  input  logic         command_write,
  input  logic         command_default,
  input  logic [31:0]  command_word,
  output logic         classified_space,
  output logic         default_space,

  output logic         clock_rise,
  output logic         clock_fall,
  output logic         data_rise,
  output logic         data_fall,

  output logic         command_begun,
  output logic [1:0]   command_halves
);

  localparam int CLASSIFIED_LOG2 = 4;
  localparam int DEFAULT_LOG2 = 9;
  localparam logic [7:0] FLAG = 8'h7E;
  localparam logic [7:0] TYPE_LINE = 8'h01;
  localparam logic [7:0] TYPE_COMMAND = 8'h02;

  // Queue commands, four words each
  logic classified_valid;
  logic classified_pop;
  logic [31:0] classified_word;
  logic [CLASSIFIED_LOG2+1:0] classified_count;
  logic default_valid;
  logic default_pop;
  logic [31:0] default_word;
  logic [DEFAULT_LOG2+1:0] default_count;

  pairing_fifo #(.WIDTH(32), .DEPTH_LOG2(CLASSIFIED_LOG2), .DIRECT_READ(1)) classified_queue (
    .clock(clock),
    .reset(reset),
    .write_valid(command_write && !command_default),
    .write_ready(),
    .write_data(command_word),
    .read_valid(classified_valid),
    .read_ready(classified_pop),
    .read_data(classified_word),
    .count(classified_count)
  );

  pairing_fifo #(.WIDTH(32), .DEPTH_LOG2(DEFAULT_LOG2), .FABRIC_OUTPUT(1)) default_queue (
    .clock(clock),
    .reset(reset),
    .write_valid(command_write && command_default),
    .write_ready(),
    .write_data(command_word),
    .read_valid(default_valid),
    .read_ready(default_pop),
    .read_data(default_word),
    .count(default_count)
  );

  // Report room a cycle late. The router spaces its commands 28 cycles
  // apart, so the flag is never stale.
  always_ff @(posedge clock) begin
    classified_space <= !reset && classified_count <= (CLASSIFIED_LOG2 + 2)'((1 << CLASSIFIED_LOG2) - 3);
    default_space <= !reset && default_count <= (DEFAULT_LOG2 + 2)'((1 << DEFAULT_LOG2) - 3);
  end

  // CRC-16/CCITT-FALSE, one byte most significant bit first
  function automatic logic [15:0] crc_update(logic [15:0] crc, logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    return value;
  endfunction

  // Send a bit every four cycles, data changing as the clock falls
  logic [1:0] phase;
  logic clock_level;
  logic data_bit;

  assign clock_rise = clock_level;
  assign clock_fall = clock_level;
  assign data_rise = data_bit;
  assign data_fall = data_bit;

  // Framer state
  logic in_frame;
  logic command_frame;
  logic [2:0] bit_index;
  logic [7:0] shift;
  logic [2:0] ones;
  logic stuff;
  logic [4:0] next_byte;
  logic [15:0] crc;
  logic [127:0] payload;
  logic line_due;
  line_number_t line_value;
  logic loading;
  logic load_default;
  logic [1:0] load_word;
  logic fetched_valid;
  logic [31:0] fetched_word;

  // Judge every action of the next bit step a cycle ahead, as a pulse in the
  // step's own cycle. The framer's own state changes only at bit steps, four
  // cycles apart. A trigger or a queue write in the judging cycle waits one
  // flag more.
  localparam logic [15:0] CRC_LINE = crc_update(16'hFFFF, TYPE_LINE);
  localparam logic [15:0] CRC_COMMAND = crc_update(16'hFFFF, TYPE_COMMAND);

  logic judge;
  logic byte_done;
  logic classified_waiting;
  logic default_waiting;
  logic [4:0] length;
  logic send_next;
  logic step_stuff;
  logic step_send;
  logic start_line;
  logic start_command;
  logic start_default;
  logic byte_end;
  logic send_payload;
  logic send_crc_high;
  logic send_crc_low;
  logic close_frame;
  logic [15:0] crc_next;

  assign judge = !reset && phase == 2'd0;
  assign byte_done = judge && !stuff && bit_index == 3'd7;
  assign length = command_frame ? 5'd14 : 5'd3;

  always_ff @(posedge clock) begin
    classified_waiting <= classified_count >= (CLASSIFIED_LOG2 + 2)'(4);
    default_waiting <= default_count >= (DEFAULT_LOG2 + 2)'(4);
    send_next <= in_frame ? shift[bit_index] : FLAG[bit_index];
    step_stuff <= judge && stuff;
    step_send <= judge && !stuff;
    start_line <= byte_done && !in_frame && line_due;
    start_command <= byte_done && !in_frame && !line_due && (classified_waiting || default_waiting);
    start_default <= !classified_waiting;
    byte_end <= byte_done && in_frame;
    send_payload <= byte_done && in_frame && next_byte < length;
    send_crc_high <= byte_done && in_frame && next_byte == length;
    send_crc_low <= byte_done && in_frame && next_byte == length + 5'd1;
    close_frame <= byte_done && in_frame && next_byte > length + 5'd1;
    crc_next <= crc_update(crc, payload[7:0]);
  end

  // Fetch a command's four words into the payload while its type byte goes out
  logic fetch;

  assign fetch = loading && (load_default ? default_valid : classified_valid);
  assign classified_pop = fetch && !load_default;
  assign default_pop = fetch && load_default;

  always_ff @(posedge clock) begin
    fetched_valid <= !reset && fetch;
    fetched_word <= load_default ? default_word : classified_word;
    command_begun <= !reset && fetch && load_word == 2'd0;
  end

  // Report each command as begun with its first word, which holds the half mask
  assign command_halves = fetched_word[25:24];

  always_ff @(posedge clock) begin
    if (reset) begin
      phase <= 2'd2;
      clock_level <= 1'b0;
      data_bit <= FLAG[0];
      in_frame <= 1'b0;
      command_frame <= 1'b0;
      bit_index <= 3'd1;
      ones <= '0;
      stuff <= 1'b0;
      next_byte <= '0;
      crc <= 16'hFFFF;
      line_due <= 1'b0;
      loading <= 1'b0;
      load_word <= '0;
    end else begin
      phase <= phase + 1'b1;
      clock_level <= !(phase + 2'd1 >= 2'd2);

      // Note a LINE frame at each trigger
      if (trigger) begin
        line_due <= 1'b1;
        line_value <= trigger_line;
      end

      if (fetch) begin
        load_word <= load_word + 1'b1;
        if (load_word == 2'd3) loading <= 1'b0;
      end
      if (fetched_valid) payload <= {fetched_word, payload[127:32]};

      // Send the next bit, then start a frame at the end of a flag or load
      // the next byte at the end of a byte, never both
      if (step_stuff) begin
        data_bit <= 1'b0;
        stuff <= 1'b0;
        ones <= '0;
      end
      if (step_send) begin
        data_bit <= send_next;
        bit_index <= bit_index + 1'b1;
        if (in_frame) begin
          ones <= send_next ? ones + 1'b1 : 3'd0;
          stuff <= send_next && ones == 3'd4;
        end
      end

      if (start_line) begin
        line_due <= trigger;
        in_frame <= 1'b1;
        command_frame <= 1'b0;
        shift <= TYPE_LINE;
        crc <= CRC_LINE;
        payload <= {104'd0, line_value};
        next_byte <= '0;
        ones <= '0;
      end
      if (start_command) begin
        in_frame <= 1'b1;
        command_frame <= 1'b1;
        shift <= TYPE_COMMAND;
        crc <= CRC_COMMAND;
        next_byte <= '0;
        ones <= '0;
        loading <= 1'b1;
        load_default <= start_default;
        load_word <= '0;
      end
      if (send_payload) begin
        shift <= payload[7:0];
        crc <= crc_next;
        payload <= payload >> 8;
      end
      if (send_crc_high) shift <= crc[15:8];
      if (send_crc_low) shift <= crc[7:0];
      if (close_frame) in_frame <= 1'b0;
      if (byte_end) next_byte <= next_byte + 1'b1;
    end
  end

endmodule
