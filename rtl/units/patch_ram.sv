// Banked double-buffered patch RAM

module patch_ram
  import sorter_pkg::*;
(
  input  logic             clock,
  input  logic             reset,

  input  logic [1:0]       write_enable,
  input  logic [1:0]       write_buffer,
  input  logic [1:0][4:0]  write_row,
  input  logic [1:0][4:0]  write_column,
  input  pixel_t [1:0]     write_pixel,

  input  logic             read_owned,
  input  logic             read_buffer,
  input  logic [9:0]       read_address_first,
  input  logic [9:0]       read_address_second,
  input  logic             export_select,
  input  logic [9:0]       export_address,
  output pixel_t [1:0]     read_pixel_first,
  output pixel_t [1:0]     read_pixel_second,

  output logic             write_collision
);

  // One bank per view and buffer; port A is shared by the cutter's writes and
  // the array's first read, port B carries the array's second read
  logic [1:0] collision;

  // Give port B to the export once the array has read its last patch pixel.
  // The array reads the patch in conv1 only, and the select stays set until
  // done, so the export never sees a buffer that a cutter can write.
  logic [9:0] address_b;

  assign address_b = export_select ? export_address : read_address_second;

  for (genvar view = 0; view < 2; view++) begin : g_view
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      (* no_rw_check *)
      pixel_t memory [1024];

      logic owned;
      logic write;
      logic [9:0] address_a;
      pixel_t data_first, data_second;
      pixel_t held_first, held_second;

      assign owned = read_owned && read_buffer == 1'(buffer);
      assign write = !reset && write_enable[view] && write_buffer[view] == 1'(buffer) && !owned;
      assign address_a = owned ? read_address_first : {write_row[view], write_column[view]};

      always_ff @(posedge clock) begin
        if (write) memory[address_a] <= write_pixel[view];
        data_first <= memory[address_a];
      end

      always_ff @(posedge clock) begin
        data_second <= memory[address_b];
      end

      // Register the block outputs before the buffer select
      always_ff @(posedge clock) begin
        held_first <= data_first;
        held_second <= data_second;
      end
    end

    // Select the array's buffer
    pixel_t selected_first, selected_second;

    always_ff @(posedge clock) begin
      selected_first <= read_buffer ? g_buffer[1].held_first : g_buffer[0].held_first;
      selected_second <= read_buffer ? g_buffer[1].held_second : g_buffer[0].held_second;
    end

    assign read_pixel_first[view] = selected_first;
    assign read_pixel_second[view] = selected_second;
    assign collision[view] = write_enable[view] && read_owned && write_buffer[view] == read_buffer;
  end

  always_ff @(posedge clock) begin
    write_collision <= !reset && (|collision);
  end

endmodule
