// Asynchronous FIFO with Gray pointers

module cdc_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             write_clock,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_peer_reset,

  input  logic             read_clock,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_peer_reset
);

  // Split the storage into banks of 16, the depth of one distributed RAM
  localparam int BANK_LOG2 = DEPTH_LOG2 < 4 ? DEPTH_LOG2 : 4;
  localparam int BANKS = 1 << (DEPTH_LOG2 - BANK_LOG2);

  // Hold both sides empty while either domain is in reset, so a reset of one
  // side never leaves the other with a stale pointer. Each side takes both
  // resets, its own and the other side's, through a copy at its own clock, so
  // that its pointer, storage address, ready, valid and read data change only
  // at its clock edges even when a reset asserts in mid-cycle, and a write
  // caught by its own reset lands whole on the slot it addressed. The ports
  // therefore stay live for two to three clocks after either reset asserts,
  // and the logic behind them, which is itself in reset or about to be, must
  // accept that. The other side samples the domain's reset itself, not this
  // copy, so its copy asserts no later than this side's pointer clears.
  // A pointer that a reset clears jumps and can be sampled in part. It
  // crosses through four registers, two more than the reset copies, so it is
  // used no earlier than the edge at which this side's copy of the reset
  // asserts, even when the reset arrives up to a clock after the pointer and
  // each is sampled an edge apart.
  logic write_local_reset, read_local_reset;
  logic write_side_reset, read_side_reset;

  cdc_peer_reset write_local_sync (
    .clock(write_clock), .peer_reset(write_reset), .reset(write_local_reset)
  );
  cdc_peer_reset read_local_sync (
    .clock(read_clock), .peer_reset(read_reset), .reset(read_local_reset)
  );
  cdc_peer_reset write_peer_sync (
    .clock(write_clock), .peer_reset(read_reset), .reset(write_peer_reset)
  );
  cdc_peer_reset read_peer_sync (
    .clock(read_clock), .peer_reset(write_reset), .reset(read_peer_reset)
  );

  assign write_side_reset = write_local_reset | write_peer_reset;
  assign read_side_reset = read_local_reset | read_peer_reset;

  logic [DEPTH_LOG2:0] write_binary, write_gray, read_binary, read_gray;
  logic [DEPTH_LOG2:0] read_gray_at_write, write_gray_at_read;
  logic [DEPTH_LOG2:0] read_gray_meta, write_gray_meta;
  logic [DEPTH_LOG2:0] read_gray_settled, write_gray_settled;
  logic [DEPTH_LOG2:0] read_gray_held, write_gray_held;

  function automatic logic [DEPTH_LOG2:0] to_gray(logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  // Compare the pointers two bits to a LUT and keep each pair's result and the
  // flag as nets, because synthesis otherwise chains the comparison through
  // more LUT levels
  localparam int PAIRS = (DEPTH_LOG2 + 2) / 2;

  function automatic logic [PAIRS-1:0] pairs_equal(logic [DEPTH_LOG2:0] left,
                                                    logic [DEPTH_LOG2:0] right);
    logic [2*PAIRS-1:0] left_padded, right_padded;
    left_padded = (2*PAIRS)'(left);
    right_padded = (2*PAIRS)'(right);
    for (int pair = 0; pair < PAIRS; pair++)
      pairs_equal[pair] = left_padded[2*pair +: 2] == right_padded[2*pair +: 2];
  endfunction

  // Write side
  wire [DEPTH_LOG2:0] write_binary_next = write_binary + 1'b1;
  (* keep *) wire [PAIRS-1:0] full_pairs = pairs_equal(write_gray,
      {~read_gray_at_write[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_at_write[DEPTH_LOG2-2:0]});
  (* keep *) wire full = &full_pairs;

  // Gate ready and the bank write enables with local flops, so that neither
  // the domain reset's wide fan-out nor the bank decode sits behind the Gray
  // comparison
  logic write_live;
  logic [BANKS-1:0] write_bank;

  always_ff @(posedge write_clock) begin
    if (write_side_reset)
      write_live <= 1'b0;
    else
      write_live <= 1'b1;
  end

  assign write_ready = write_live && !full;

  always_ff @(posedge write_clock) begin
    if (write_side_reset) begin
      write_binary <= '0;
      write_gray <= '0;
      write_bank <= '0;
      read_gray_meta <= '0;
      read_gray_settled <= '0;
      read_gray_held <= '0;
      read_gray_at_write <= '0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_settled <= read_gray_meta;
      read_gray_held <= read_gray_settled;
      read_gray_at_write <= read_gray_held;
      if (!write_live)
        write_bank <= BANKS'(1);
      else if (write_valid && write_ready && &write_binary[BANK_LOG2-1:0])
        write_bank <= (write_bank << 1) | (write_bank >> (BANKS - 1));
      if (write_valid && write_ready) begin
        write_binary <= write_binary_next;
        write_gray <= to_gray(write_binary_next);
      end
    end
  end

  // Join the offer with the bank before the comparison, so that each bank's
  // write enable is one LUT behind it
  (* keep *) wire [BANKS-1:0] bank_offer = {BANKS{write_valid}} & write_bank;
  logic [BANKS-1:0][WIDTH-1:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [WIDTH-1:0] storage [1 << BANK_LOG2];

    always_ff @(posedge write_clock) begin
      if (bank_offer[bank] && !full)
        storage[write_binary[BANK_LOG2-1:0]] <= write_data;
    end

    assign bank_data[bank] = storage[read_binary[BANK_LOG2-1:0]];
  end

  // Read side
  wire [DEPTH_LOG2:0] read_binary_next = read_binary + 1'b1;
  (* keep *) wire [PAIRS-1:0] empty_pairs = pairs_equal(read_gray, write_gray_at_read);
  (* keep *) wire empty = &empty_pairs;

  logic read_live;

  always_ff @(posedge read_clock) begin
    if (read_side_reset)
      read_live <= 1'b0;
    else
      read_live <= 1'b1;
  end

  assign read_valid = read_live && !empty;

  if (BANKS == 1) begin : g_single
    assign read_data = bank_data[0];
  end else begin : g_banked
    assign read_data = bank_data[read_binary[DEPTH_LOG2-1:BANK_LOG2]];
  end

  always_ff @(posedge read_clock) begin
    if (read_side_reset) begin
      read_binary <= '0;
      read_gray <= '0;
      write_gray_meta <= '0;
      write_gray_settled <= '0;
      write_gray_held <= '0;
      write_gray_at_read <= '0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_settled <= write_gray_meta;
      write_gray_held <= write_gray_settled;
      write_gray_at_read <= write_gray_held;
      if (read_valid && read_ready) begin
        read_binary <= read_binary_next;
        read_gray <= to_gray(read_binary_next);
      end
    end
  end

endmodule
