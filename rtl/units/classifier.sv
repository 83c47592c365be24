// Systolic int8 classifier

module classifier
  import sorter_pkg::*;
  import classifier_pkg::*;
(
  input  logic                clock,
  input  logic                reset,
  input  logic                config_reset,

  input  logic [1:0]          patch_write_enable,
  input  logic [1:0]          patch_write_buffer,
  input  logic [1:0][4:0]     patch_write_row,
  input  logic [1:0][4:0]     patch_write_column,
  input  pixel_t [1:0]        patch_write_pixel,

  input  logic [9:0]          export_address,
  output pixel_t [1:0]        export_pixel,
  output logic                patch_released,

  input  logic                start,
  input  logic                start_buffer,
  output logic                busy,
  output logic                done,
  output logic [7:0][31:0]    scores,
  output logic [2:0]          class_index,

  input  logic                cfg_write,
  input  logic                cfg_read,
  input  logic [15:0]         cfg_address,
  input  logic [31:0]         cfg_write_data,
  output logic [31:0]         cfg_read_data,
  output logic                cfg_ack
);

  // Job control
  logic job_start;
  logic start_taken;
  logic start_taken_buffer;
  logic start_ignored;
  logic running;
  logic read_buffer;
  logic [31:0] cycle_count;
  logic [31:0] job_cycles;
  logic [31:0] job_count;
  logic active_bank;

  // Register the start, because it comes from the job sequencer's take logic
  // across the die; busy covers the registered start, so the handshake seen
  // by the sequencer is unchanged and the job ends one cycle later
  always_ff @(posedge clock) begin
    start_taken <= start && !busy && !reset;
    if (start && !busy) start_taken_buffer <= start_buffer;
  end

  assign job_start = start_taken && !reset;
  assign start_ignored = start && busy && !reset;
  assign busy = running || start_taken;

  always_ff @(posedge clock) begin
    if (reset) begin
      running <= 1'b0;
    end else if (job_start) begin
      running <= 1'b1;
      read_buffer <= start_taken_buffer;
    end else if (done) begin
      running <= 1'b0;
    end
    if (start && !busy) cycle_count <= 32'd1;
    else cycle_count <= cycle_count + 32'd1;
  end

  always_ff @(posedge clock) begin
    if (config_reset) begin
      job_cycles <= '0;
      job_count <= '0;
    end else if (done) begin
      job_cycles <= cycle_count;
      job_count <= job_count + 32'd1;
    end
  end

  // Configuration registers
  logic [3:0][4:0] active_shift;
  logic patch_collision;
  logic weight_write_enable;
  logic weight_write_half;
  logic [11:0] weight_write_address;
  logic [31:0] weight_write_data;
  logic bias_write_enable;
  logic [7:0] bias_write_address;
  logic [31:0] bias_write_data;

  classifier_registers registers (
    .clock(clock),
    .reset(reset),
    .config_reset(config_reset),
    .cfg_write(cfg_write),
    .cfg_read(cfg_read),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_data(cfg_read_data),
    .cfg_ack(cfg_ack),
    .job_start(job_start),
    .busy(busy),
    .patch_collision(patch_collision),
    .start_ignored(start_ignored),
    .job_cycles(job_cycles),
    .job_count(job_count),
    .active_bank(active_bank),
    .active_shift(active_shift),
    .weight_write_enable(weight_write_enable),
    .weight_write_half(weight_write_half),
    .weight_write_address(weight_write_address),
    .weight_write_data(weight_write_data),
    .bias_write_enable(bias_write_enable),
    .bias_write_address(bias_write_address),
    .bias_write_data(bias_write_data)
  );

  // Pass sequencer
  issue_t issue;
  logic fetch_valid;
  logic [10:0] fetch_address;
  logic fetch_capture;
  logic bias_load;
  logic [6:0] bias_address;

  // Give the sequencer a reset copy of its own, because its pass logic sits
  // away from the other units of the classifier. A job start follows the
  // reset's release by two cycles, so the copy's cycle of delay is never seen.
  // The sequencer takes the registered start without the reset gate, so that
  // the shared reset does not reach its pass registers' load. A start
  // registered in the cycle before the reset asserts then sets the sequencer
  // active at the reset's first edge, and its copy of the reset clears it at
  // the second; its pixel, fetch and bias strobes are registered from the
  // active state of the cycle before, so they stay low throughout
  // (the classifier testbench asserts it).
  (* keep *) logic sequencer_reset;

  always_ff @(posedge clock) sequencer_reset <= reset;

  classifier_sequencer sequencer (
    .clock(clock),
    .reset(sequencer_reset),
    .start(start_taken),
    .issue(issue),
    .fetch_valid(fetch_valid),
    .fetch_address(fetch_address),
    .fetch_capture(fetch_capture),
    .bias_load(bias_load),
    .bias_address(bias_address)
  );

  // Release the patch at the first pixel after conv1
  // Only conv1 reads the patch RAM, and the layer gap keeps its last reads out
  // of the fetch pipeline by then, so port B is free until done.
  always_ff @(posedge clock) begin
    if (reset || job_start || done) patch_released <= 1'b0;
    else if (running && issue.valid && issue.layer != '0) patch_released <= 1'b1;
  end

  // Fetch the weights, five cycles to the array's weight input. The RAM is
  // banked by hand in blocks of 512 words and every block output is registered
  // before the select, because a block output has no register of its own and a
  // select right behind it misses the clock.
  localparam int WEIGHT_BLOCKS = (2 * WEIGHT_WORDS + 511) / 512;

  logic [11:0] weight_read_address;
  logic [2:0] block_select, block_held;
  logic [WEIGHT_BLOCKS-1:0][63:0] weight_read_data, weight_held;
  logic [63:0] weight_aligned, weight_word;
  logic [5:1] capture_pipe;

  always_ff @(posedge clock) begin
    weight_read_address <= 12'(fetch_address) + (active_bank ? 12'(WEIGHT_WORDS) : 12'd0);
    block_select <= weight_read_address[11:9];
    block_held <= block_select;
    weight_held <= weight_read_data;
    weight_aligned <= weight_held[block_held];
    weight_word <= weight_aligned;
    capture_pipe <= {capture_pipe[4:1], !reset && fetch_valid && fetch_capture};
  end

  for (genvar block = 0; block < WEIGHT_BLOCKS; block++) begin : g_weight_block
    for (genvar half = 0; half < 2; half++) begin : g_half
      classifier_ram #(
        .WIDTH(32),
        .DEPTH(512)
      ) weight_ram (
        .clock(clock),
        .write_enable(weight_write_enable && weight_write_half == 1'(half)
                      && weight_write_address[11:9] == 3'(block)),
        .write_address(weight_write_address[8:0]),
        .write_data(weight_write_data),
        .read_address(weight_read_address[8:0]),
        .read_data(weight_read_data[block][32 * half +: 32])
      );
    end
  end

  // Patch RAM
  logic [9:0] patch_address_first, patch_address_second;
  pixel_t [1:0] patch_pixel_first, patch_pixel_second;

  patch_ram patches (
    .clock(clock),
    .reset(reset),
    .write_enable(patch_write_enable),
    .write_buffer(patch_write_buffer),
    .write_row(patch_write_row),
    .write_column(patch_write_column),
    .write_pixel(patch_write_pixel),
    .read_owned(running),
    .read_buffer(read_buffer),
    .read_address_first(patch_address_first),
    .read_address_second(patch_address_second),
    .export_select(patch_released),
    .export_address(export_address),
    .read_pixel_first(patch_pixel_first),
    .read_pixel_second(patch_pixel_second),
    .write_collision(patch_collision)
  );

  assign export_pixel = patch_pixel_second;

  // Feature RAM
  logic [8:0] feature_read_address;
  logic [63:0] feature_read_data;
  logic feature_write_enable;
  logic [8:0] feature_write_address;
  logic [63:0] feature_write_data;

  classifier_ram #(
    .WIDTH(64),
    .DEPTH(512)
  ) feature_ram (
    .clock(clock),
    .write_enable(feature_write_enable),
    .write_address(feature_write_address),
    .write_data(feature_write_data),
    .read_address(feature_read_address),
    .read_data(feature_read_data)
  );

  // Activation fetch
  logic [7:0][7:0] row_activation;
  logic row_valid;
  logic row_swap;

  classifier_fetch fetch (
    .clock(clock),
    .reset(reset),
    .issue(issue),
    .patch_address_first(patch_address_first),
    .patch_address_second(patch_address_second),
    .patch_pixel_first(patch_pixel_first),
    .patch_pixel_second(patch_pixel_second),
    .feature_address(feature_read_address),
    .feature_word(feature_read_data),
    .row_activation(row_activation),
    .row_valid(row_valid),
    .row_swap(row_swap)
  );

  // Array
  logic [7:0][PSUM_WIDTH-1:0] column_psum;

  systolic_array #(
    .ROWS(ARRAY_ROWS),
    .COLUMNS(ARRAY_COLUMNS),
    .PSUM_WIDTH(PSUM_WIDTH)
  ) array (
    .clock(clock),
    .row_activation(row_activation),
    .row_valid(row_valid),
    .row_swap(row_swap),
    .weight_word(weight_word),
    .weight_capture(capture_pipe[5]),
    .column_psum(column_psum)
  );

  // Accumulation, requantization, pooling and scores
  classifier_output results (
    .clock(clock),
    .reset(reset),
    .bank(active_bank),
    .shift(active_shift),
    .issue(issue),
    .column_psum(column_psum),
    .bias_load(bias_load),
    .bias_address(bias_address),
    .bias_write_enable(bias_write_enable),
    .bias_write_address(bias_write_address),
    .bias_write_data(bias_write_data),
    .feature_write_enable(feature_write_enable),
    .feature_write_address(feature_write_address),
    .feature_write_data(feature_write_data),
    .scores(scores),
    .class_index(class_index),
    .done(done)
  );

endmodule
