// Hold check test design

module hold_case (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       clk_c,
  input  logic       fifo_reset_in,
  input  logic       serial_in,
  input  logic       ddr_in,
  input  logic       registered_in,
  output logic [3:0] data_out,
  output logic       serial_out,
  output logic       ddr_out,
  output logic       registered_out,
  output logic       crossing_out,
  output logic       fifo_out
);

  // Shift register and counter
  logic [7:0]  shift;
  logic [11:0] count;

  always_ff @(posedge clk_a) begin
    shift <= {shift[6:0], serial_in};
    count <= count + 12'd1;
  end

  // Falling-edge register
  logic falling;
  logic falling_seen;

  always_ff @(negedge clk_a) falling <= shift[7];
  always_ff @(posedge clk_a) falling_seen <= falling;

  // Block RAM with registered read
  logic [8:0] block_memory [0:1023];
  logic [8:0] block_read;
  logic [8:0] block_data;

  always_ff @(posedge clk_a) begin
    if (count[0])
      block_memory[count[11:2]] <= {count[0], shift};
    block_read <= block_memory[{shift[1:0], count[9:2]}];
    block_data <= block_read;
  end

  // Distributed RAM with asynchronous read
  logic [3:0] small_memory [0:15];
  logic [3:0] small_data;

  always_ff @(posedge clk_a) begin
    if (count[1])
      small_memory[count[5:2]] <= shift[3:0];
    small_data <= small_memory[shift[7:4]];
  end

  // Multiplier with its own input and output registers
  logic [7:0] product;
  logic [7:0] product_data;

  MULT18X18D #(
    .REG_INPUTA_CLK ("CLK0"),
    .REG_INPUTB_CLK ("CLK0"),
    .REG_OUTPUT_CLK ("CLK0"),
    .RESETMODE      ("SYNC")
  ) multiplier (
    .A0 (count[0]), .A1 (count[1]), .A2 (count[2]), .A3 (count[3]),
    .B0 (shift[0]), .B1 (shift[1]), .B2 (shift[2]), .B3 (shift[3]),
    .SIGNEDA (1'b0), .SIGNEDB (1'b0), .SOURCEA (1'b0), .SOURCEB (1'b0),
    .CLK0 (clk_a), .CE0 (1'b1), .RST0 (1'b0),
    .P0 (product[0]), .P1 (product[1]), .P2 (product[2]), .P3 (product[3]),
    .P4 (product[4]), .P5 (product[5]), .P6 (product[6]), .P7 (product[7])
  );

  always_ff @(posedge clk_a) product_data <= product;

  // Input and output registers in the I/O cells
  logic [1:0] ddr_data;
  logic       ddr_seen;
  logic       registered_data;
  logic       registered_seen;

  IDDRX1F ddr_capture (
    .D    (ddr_in),
    .SCLK (clk_a),
    .RST  (1'b0),
    .Q0   (ddr_data[0]),
    .Q1   (ddr_data[1])
  );

  ODDRX1F ddr_launch (
    .D0   (shift[2]),
    .D1   (shift[5]),
    .SCLK (clk_a),
    .RST  (1'b0),
    .Q    (ddr_out)
  );

  IFS1P3DX input_register (
    .D    (registered_in),
    .SP   (1'b1),
    .SCLK (clk_a),
    .CD   (1'b0),
    .Q    (registered_data)
  );

  OFS1P3DX output_register (
    .D    (shift[6]),
    .SP   (1'b1),
    .SCLK (clk_a),
    .CD   (1'b0),
    .Q    (registered_out)
  );

  always_ff @(posedge clk_a) begin
    ddr_seen <= ^ddr_data;
    registered_seen <= registered_data;
  end

  // Outputs from fabric registers
  always_ff @(posedge clk_a) begin
    data_out <= block_data[3:0] ^ small_data ^ product_data[3:0] ^ product_data[7:4]
                ^ {falling_seen, ddr_seen, registered_seen, block_data[8]};
    serial_out <= shift[7] ^ ^block_data[7:4];
  end

  // Crossing into the second clock
  logic [1:0] crossing_sync;

  always_ff @(posedge clk_b) crossing_sync <= {crossing_sync[0], count[11]};

  assign crossing_out = crossing_sync[1];

  // Crossing into the third clock through the library FIFO, with a reset in each clock
  logic       fifo_write_reset;
  logic       fifo_read_reset;
  logic       fifo_valid;
  logic [3:0] fifo_data;

  always_ff @(posedge clk_a) fifo_write_reset <= fifo_reset_in;

  cdc_reset_sync fifo_reset_sync (
    .clock       (clk_c),
    .async_reset (fifo_write_reset),
    .reset       (fifo_read_reset)
  );

  cdc_async_fifo #(.WIDTH(4), .DEPTH_LOG2(2)) crossing_fifo (
    .write_clock      (clk_a),
    .write_reset      (fifo_write_reset),
    .write_valid      (count[0]),
    .write_ready      (),
    .write_data       (shift[3:0]),
    .write_peer_reset (),
    .read_clock       (clk_c),
    .read_reset       (fifo_read_reset),
    .read_valid       (fifo_valid),
    .read_ready       (1'b1),
    .read_data        (fifo_data),
    .read_peer_reset  ()
  );

  always_ff @(posedge clk_c) fifo_out <= fifo_valid & ^fifo_data;

endmodule
