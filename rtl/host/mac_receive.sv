// RGMII receive MAC

module mac_receive #(
  parameter int MIN_FRAME_BYTES = 64,
  parameter int MAX_FRAME_BYTES = 1522
) (
  input  logic       clock,
  input  logic       reset,
  input  logic [7:0] rx_data,
  input  logic [1:0] rx_ctl,

  output logic       byte_valid,
  input  logic       byte_ready,
  output logic [9:0] byte_entry
);

  import host_pkg::*;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, FINISH, DISCARD} state_t;
  state_t state;

  // Split the control pair
  logic data_valid, data_error;
  assign data_valid = rx_ctl[0];
  assign data_error = rx_ctl[0] ^ rx_ctl[1];

  logic [31:0] crc;
  logic [10:0] count;
  logic        held_valid;
  logic  [7:0] held_byte;
  logic        frame_bad;
  logic        overrun;
  logic        end_pending;
  logic        within_limit;

  // Judge the frame one cycle after its last byte, from registered checks
  logic crc_good, length_good;

  // Push entries: a held byte, or a bare end mark after an overrun
  logic push, push_last, push_good;
  logic [7:0] push_byte;

  always_comb begin
    push = 1'b0;
    push_last = 1'b0;
    push_good = 1'b0;
    push_byte = held_byte;
    if (end_pending) begin
      push = 1'b1;
      push_last = 1'b1;
      push_byte = 8'h00;
    end else if (state == DATA && held_valid && !overrun && data_valid && within_limit) begin
      push = 1'b1;
    end else if (state == FINISH && held_valid && !overrun) begin
      push = 1'b1;
      push_last = 1'b1;
      push_good = crc_good && length_good && !frame_bad;
    end
  end

  assign byte_valid = push;
  assign byte_entry = {push_good, push_last, push_byte};

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state <= IDLE;
      crc <= '1;
      count <= '0;
      held_valid <= 1'b0;
      held_byte <= '0;
      frame_bad <= 1'b0;
      overrun <= 1'b0;
      end_pending <= 1'b0;
      crc_good <= 1'b0;
      length_good <= 1'b0;
      within_limit <= 1'b1;
    end else begin
      crc_good <= crc == CRC_RESIDUE;
      length_good <= count >= 11'(MIN_FRAME_BYTES) && count <= 11'(MAX_FRAME_BYTES);

      // Retire the end mark of an overrun frame
      if (end_pending && byte_ready)
        end_pending <= 1'b0;

      case (state)
        IDLE: begin
          crc <= '1;
          count <= '0;
          within_limit <= 1'b1;
          held_valid <= 1'b0;
          frame_bad <= 1'b0;
          overrun <= 1'b0;
          if (data_valid) begin
            if (rx_data == 8'h55 && !end_pending)
              state <= PREAMBLE;
            else
              state <= DISCARD;
          end
        end

        PREAMBLE:
          if (!data_valid)
            state <= IDLE;
          else if (rx_data == 8'hD5)
            state <= DATA;
          else if (rx_data != 8'h55)
            state <= DISCARD;

        DATA: begin
          // Count and check every byte, hold one back to mark the last
          if (data_valid) begin
            crc <= crc32_next(crc, rx_data);
            if (count != '1)
              count <= count + 1'b1;
            within_limit <= count < 11'(MAX_FRAME_BYTES);
            held_valid <= 1'b1;
            held_byte <= rx_data;
            if (data_error)
              frame_bad <= 1'b1;
          end else begin
            state <= FINISH;
          end

          // Drop the rest of a frame that found the FIFO full
          if (push && !byte_ready && !end_pending) begin
            overrun <= 1'b1;
            end_pending <= 1'b1;
          end
        end

        FINISH: begin
          if (push && !byte_ready)
            end_pending <= 1'b1;
          state <= IDLE;
        end

        default:
          if (!data_valid)
            state <= IDLE;
      endcase
    end
  end

endmodule
