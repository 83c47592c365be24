// MDIO management master

module mdio_master #(
  parameter int HALF_PERIOD = 26
) (
  input  logic        clock,
  input  logic        reset,

  input  logic        start,
  input  logic        read,
  input  logic  [4:0] phy_address,
  input  logic  [4:0] register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  // Frame bits 0 to 63: preamble, start, opcode, addresses, turnaround, data
  logic [63:0] frame;
  logic  [6:0] bit_count;
  logic  [7:0] timer;
  logic        reading;

  (* async_reg = "true" *) logic [1:0] input_sync;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      frame <= '0;
      bit_count <= '0;
      timer <= '0;
      reading <= 1'b0;
      busy <= 1'b0;
      read_data <= '0;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_oe <= 1'b0;
      input_sync <= '0;
    end else begin
      input_sync <= {input_sync[0], mdio_in};

      if (!busy) begin
        mdc <= 1'b0;
        mdio_oe <= 1'b0;
        if (start) begin
          busy <= 1'b1;
          reading <= read;
          frame <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                    2'b10, write_data};
          bit_count <= '0;
          timer <= '0;
        end
      end else begin
        timer <= timer + 1'b1;

        // Drive each bit while MDC is low and raise MDC for its second half
        if (timer == 8'd0) begin
          mdc <= 1'b0;
          mdio_out <= frame[63];
          mdio_oe <= !(reading && bit_count >= 7'd46);
        end else if (timer == 8'(HALF_PERIOD)) begin
          mdc <= 1'b1;
          // Sample read data just before the rising edge, one synchronizer late
          if (reading && bit_count >= 7'd48)
            read_data <= {read_data[14:0], input_sync[1]};
        end else if (timer == 8'(2 * HALF_PERIOD - 1)) begin
          timer <= '0;
          frame <= frame << 1;
          bit_count <= bit_count + 1'b1;
          if (bit_count == 7'd63) begin
            busy <= 1'b0;
            mdio_oe <= 1'b0;
          end
        end
      end
    end
  end

endmodule
