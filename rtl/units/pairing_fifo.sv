// Show-ahead synchronous FIFO

module pairing_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter bit FABRIC_OUTPUT = 1'b0,
  parameter bit DIRECT_READ = 1'b0
) (
  input  logic             clock,
  input  logic             reset,

  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,

  output logic [DEPTH_LOG2+1:0] count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [DEPTH_LOG2:0] stored;
  logic [DEPTH_LOG2:0] stored_up;
  logic [DEPTH_LOG2:0] stored_down;
  logic push;
  logic pull;
  logic taken;
  logic room;

  // Judge room from the fill level a cycle old, which leaves space for the one
  // write that can have happened since, so write_ready comes from a flop
  assign write_ready = !reset && room;
  assign push = write_valid && write_ready;
  assign taken = read_valid && read_ready;

  // Step the fill levels from neighbours formed off the flops, so that the
  // handshakes only select and enable
  logic [DEPTH_LOG2+1:0] count_up;
  logic [DEPTH_LOG2+1:0] count_down;

  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;
  assign stored_up = stored + 1'b1;
  assign stored_down = stored - 1'b1;

  // Count every word held, output register included
  always_ff @(posedge clock) begin
    if (reset) count <= '0;
    else if (push != taken) count <= push ? count_up : count_down;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      room <= 1'b1;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pull) read_pointer <= read_pointer + 1'b1;
      if (push != pull) stored <= push ? stored_up : stored_down;
      room <= stored <= (DEPTH_LOG2 + 1)'(DEPTH - 2);
    end
  end

  if (DIRECT_READ) begin : g_direct_read
    // Distributed RAM read without a register. The head is never the word
    // being written, because a write into an empty FIFO is not yet valid.
    (* no_rw_check *)
    logic [WIDTH-1:0] memory [DEPTH];
    logic stored_many;
    logic stored_one;

    assign read_data = memory[read_pointer];
    assign pull = taken;
    assign stored_many = stored > (DEPTH_LOG2 + 1)'(1);
    assign stored_one = stored == (DEPTH_LOG2 + 1)'(1);

    always_ff @(posedge clock) begin
      if (push) memory[write_pointer] <= write_data;
    end

    always_ff @(posedge clock) begin
      if (reset) read_valid <= 1'b0;
      else read_valid <= push || stored_many || (stored_one && !pull);
    end
  end else begin : g_registered_read
    // The memory's output register is one more place, so the memory is never
    // read and written at one address in the same cycle
    logic memory_valid;
    logic memory_ready;
    logic [WIDTH-1:0] memory_data;
    logic stored_any;

    assign pull = stored_any && (!memory_valid || memory_ready);

    pairing_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
      .clock(clock),
      .write_enable(push),
      .write_address(write_pointer),
      .write_data(write_data),
      .read_enable(pull),
      .read_address(read_pointer),
      .read_data(memory_data)
    );

    // Keep the words-in-memory test in a flop
    always_ff @(posedge clock) begin
      if (reset) begin
        stored_any <= 1'b0;
        memory_valid <= 1'b0;
      end else begin
        stored_any <= push || (stored_any && !(pull && stored == (DEPTH_LOG2 + 1)'(1)));
        if (pull) memory_valid <= 1'b1;
        else if (memory_ready) memory_valid <= 1'b0;
      end
    end

    // A block RAM's read data is slow, so its FIFOs get a fabric register at the output
    if (FABRIC_OUTPUT) begin : g_fabric
      logic output_valid;

      assign memory_ready = !output_valid || read_ready;
      assign read_valid = output_valid;

      always_ff @(posedge clock) begin
        if (reset) begin
          output_valid <= 1'b0;
        end else if (memory_valid && memory_ready) begin
          output_valid <= 1'b1;
        end else if (read_ready) begin
          output_valid <= 1'b0;
        end
      end

      always_ff @(posedge clock) begin
        if (memory_valid && memory_ready) read_data <= memory_data;
      end
    end else begin : g_memory_output
      assign memory_ready = read_ready;
      assign read_valid = memory_valid;
      assign read_data = memory_data;
    end
  end

endmodule
