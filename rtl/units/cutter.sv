// Rotate-resample patch cutter

module cutter
  import sorter_pkg::*;
  import pairing_pkg::*;
  import line_store_pkg::*;
#(
  parameter bit VIEW = 1'b0,
  parameter int WAIT_LIMIT = 65536,
  parameter int RING_MARGIN = 8,
  parameter string SINE_FILE = "model/tables/sine_quarter.hex"
) (
  input  logic          clock,
  input  logic          reset,
  input  logic          config_reset,

  input  logic          job_valid,
  output logic          job_ready,
  input  cut_view_t     job,
  input  logic          job_buffer,
  output logic          done,
  output logic          done_line_store,
  output logic          done_aborted,

  input  line_status_t  status,
  input  logic          sram_aborted,

  output logic          request_valid,
  input  logic          request_ready,
  output read_request_t request_data,
  input  logic          return_valid,
  output logic          return_ready,
  input  read_return_t  return_data,

  output logic          patch_write_enable,
  output logic          patch_write_buffer,
  output logic [4:0]    patch_write_row,
  output logic [4:0]    patch_write_column,
  output pixel_t        patch_write_pixel,

  input  logic          cfg_write,
  input  logic          cfg_read,
  input  logic [15:0]   cfg_address,
  input  logic [31:0]   cfg_write_data,
  output logic [31:0]   cfg_read_data,
  output logic          cfg_ack
);

  localparam int CREDIT_BITS = $clog2(READ_CREDITS + 1);
  localparam int WAIT_BITS = $clog2(WAIT_LIMIT + 1);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    SETUP,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  state_t state;
  cut_view_t record;
  line_number_t last_line;
  logic buffer;
  logic failed, aborted;
  logic [WAIT_BITS-1:0] wait_count;
  logic [3:0] setup_step;
  logic [10:0] pixels_written;
  logic [CREDIT_BITS-1:0] credits;
  logic flush;

  assign job_ready = state == IDLE;
  assign flush = state == FINISH || sram_aborted;

  // Judge the line status from registers, two cycles behind: the status
  // comes from the line store's crossing, which both cutters share, so it is
  // registered here first, beside the comparisons. A line counts as kept from
  // a status two cycles old, which the ring's margin of lines covers.
  line_status_t status_here;
  logic lines_committed, lines_kept;
  line_number_t committed_age;

  always_ff @(posedge clock) begin
    status_here <= status;
    committed_age <= status_here.committed - record.first;
    lines_committed <= status_here.valid && !line_after(last_line, status_here.committed);
    lines_kept <= !line_after(status_here.since, record.first)
               && committed_age < 24'(RING_SLOTS - RING_MARGIN);
  end

  // Sine table, 16,384 sin(2 pi j / 4096) for j from 0 to 1,024
  logic [14:0] sine [1025];
  logic [10:0] sine_address;
  logic [14:0] sine_value;

  initial $readmemh(SINE_FILE, sine);

  // Register the block output before any logic, its clock to output is long
  logic [14:0] sine_read;

  always_ff @(posedge clock) begin
    sine_read <= sine[sine_address];
    sine_value <= sine_read;
  end

  // Geometry of the job
  logic [11:0] width;
  logic [12:0] size;
  logic signed [12:0] angle_index;
  logic [10:0] angle_magnitude;
  logic angle_negative;
  logic signed [13:0] multiplicand;
  logic signed [16:0] factor;
  logic signed [30:0] product;
  logic signed [24:0] scaled_cos, scaled_sin;
  logic signed [31:0] cos_31, sin_31;
  logic signed [31:0] origin_x, origin_y;

  assign multiplicand = signed'({1'b0, size});

  always_ff @(posedge clock)
    product <= multiplicand * factor;

  // Job control
  logic pipeline_empty, running;
  logic [31:0] cut_cycles;

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      failed <= 1'b0;
      aborted <= 1'b0;
      done <= 1'b0;
      done_line_store <= 1'b0;
      done_aborted <= 1'b0;
    end else begin
      done <= 1'b0;
      unique case (state)
        IDLE: begin
          failed <= 1'b0;
          aborted <= 1'b0;
          if (job_valid) begin
            record <= job;
            buffer <= job_buffer;
            last_line <= job.first + line_number_t'(job.height) - 24'd1;
            wait_count <= '0;
            state <= CHECK;
          end
        end

        CHECK: begin
          // Wait for the last line to be committed, then reject lines already lost
          wait_count <= wait_count + 1'b1;
          setup_step <= '0;
          if (wait_count >= WAIT_BITS'(2)) begin
            if (lines_committed) begin
              if (lines_kept) begin
                state <= SETUP;
              end else begin
                failed <= 1'b1;
                state <= FINISH;
              end
            end else if (wait_count == WAIT_BITS'(WAIT_LIMIT)) begin
              failed <= 1'b1;
              state <= FINISH;
            end
          end
        end

        SETUP: begin
          setup_step <= setup_step + 4'd1;
          if (setup_step == 4'd11)
            state <= RUN;
        end

        RUN: begin
          if (failed)
            state <= DRAIN;
          else if (pixels_written == 11'd1024)
            state <= FINISH;
          if (return_valid && !return_data.ok)
            failed <= 1'b1;
        end

        DRAIN: begin
          if (credits == CREDIT_BITS'(READ_CREDITS) && pipeline_empty)
            state <= FINISH;
        end

        default: begin
          done <= 1'b1;
          done_line_store <= failed && !aborted;
          done_aborted <= aborted;
          state <= IDLE;
        end
      endcase

      // Drop the job at once when the sram side resets
      if (sram_aborted && state != IDLE && state != FINISH) begin
        aborted <= 1'b1;
        state <= FINISH;
      end
    end
  end

  // Derive scale and rotation, one step a cycle
  always_ff @(posedge clock) begin
    if (state == SETUP) begin
      unique case (setup_step)
        4'd0: begin
          width <= 12'(record.xmax) - 12'(record.xmin) + 12'd1;
          angle_index <= 13'((17'(record.phi) + 17'sd8) >>> 4);
        end
        4'd1: begin
          if (width >= 12'(record.height))
            size <= 13'(width) + ((13'(record.height) + 13'd1) >> 1);
          else
            size <= 13'(record.height) + ((13'(width) + 13'd1) >> 1);
          angle_negative <= angle_index < 0;
          if (angle_index > 13'sd1024 || angle_index < -13'sd1024)
            angle_magnitude <= 11'd1024;
          else
            angle_magnitude <= 11'(angle_index < 0 ? -angle_index : angle_index);
        end
        4'd2: sine_address <= 11'd1024 - angle_magnitude;
        4'd3: sine_address <= angle_magnitude;
        4'd5: factor <= 17'(sine_value);
        4'd6: factor <= angle_negative ? -17'(sine_value) : 17'(sine_value);
        4'd7: scaled_cos <= 25'((product + 31'sd4) >>> 3);
        4'd8: scaled_sin <= 25'((product + 31'sd4) >>> 3);
        4'd9: begin
          cos_31 <= (32'(scaled_cos) <<< 5) - 32'(scaled_cos);
          sin_31 <= (32'(scaled_sin) <<< 5) - 32'(scaled_sin);
        end
        4'd10: begin
          origin_x <= signed'(32'(record.cx_q4) << 13) - cos_31 + sin_31;
          origin_y <= signed'(32'(record.cy_q4) << 13) - sin_31 - cos_31;
        end
        default: ;
      endcase
    end
  end

  // Step through the 32x32 samples, x by 2 sc and y by 2 ss along a row
  // The sample pipeline never stalls. A sample enters only when the sample queue
  // behind it is sure to have room, counting every sample already on its way.
  localparam int QUEUE_SLOTS = 8;

  logic signed [31:0] sample_x, sample_y, row_sx, row_sy;
  logic [4:0] sample_u, sample_v;
  logic generator_valid, inject, queue_room, queue_pop;
  logic [3:0] reserved;

  // Clear the stages from registers, a cycle after the event, to keep the
  // state decode off the enables; nothing enters in that cycle
  logic clear, drop, halt;

  always_ff @(posedge clock) begin
    clear <= reset || state == IDLE || state == SETUP || flush;
    drop <= reset || state == IDLE || state == SETUP || flush || failed;
    halt <= reset || flush || failed;
  end

  logic start_generator;

  assign inject = generator_valid && queue_room && running && !drop;

  always_ff @(posedge clock) begin
    start_generator <= state == SETUP && setup_step == 4'd10;
    if (start_generator) begin
      generator_valid <= 1'b1;
      row_sx <= origin_x;
      row_sy <= origin_y;
      sample_x <= origin_x;
      sample_y <= origin_y;
      sample_u <= '0;
      sample_v <= '0;
    end else if (halt) begin
      generator_valid <= 1'b0;
    end else if (inject) begin
      if (sample_u == 5'd31) begin
        row_sx <= row_sx - (32'(scaled_sin) <<< 1);
        row_sy <= row_sy + (32'(scaled_cos) <<< 1);
        sample_x <= row_sx - (32'(scaled_sin) <<< 1);
        sample_y <= row_sy + (32'(scaled_cos) <<< 1);
        sample_v <= sample_v + 5'd1;
        if (sample_v == 5'd31)
          generator_valid <= 1'b0;
      end else begin
        sample_x <= sample_x + (32'(scaled_cos) <<< 1);
        sample_y <= sample_y + (32'(scaled_sin) <<< 1);
      end
      sample_u <= sample_u + 5'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (drop)
      reserved <= '0;
    else
      reserved <= reserved + 4'(inject) - 4'(queue_pop);
    queue_room <= reserved + 4'(inject) - 4'(queue_pop) < 4'(QUEUE_SLOTS - 1);
  end

  typedef struct packed {
    logic [7:0] fx;
    logic [7:0] fy;
    logic [1:0] select;
    logic same_x;
  } weights_t;

  // Clamp columns to the line and rows to the object
  logic clamp_valid, clamp_same_y;
  logic [10:0] clamp_x;
  logic [8:0] clamp_y;
  weights_t clamp_weights;

  always_ff @(posedge clock) begin
    clamp_valid <= inject;
    clamp_weights.fx <= sample_x[16:9];
    clamp_weights.fy <= sample_y[16:9];
    clamp_weights.select <= '0;
    if (sample_x[31]) begin
      clamp_x <= '0;
      clamp_weights.same_x <= 1'b1;
    end else if (sample_x[30:17] >= 14'd2047) begin
      clamp_x <= 11'd2047;
      clamp_weights.same_x <= 1'b1;
    end else begin
      clamp_x <= sample_x[27:17];
      clamp_weights.same_x <= 1'b0;
    end
    if (sample_y[31]) begin
      clamp_y <= '0;
      clamp_same_y <= 1'b1;
    end else if (sample_y[30:17] >= 14'(record.height) - 14'd1) begin
      clamp_y <= record.height - 9'd1;
      clamp_same_y <= 1'b1;
    end else begin
      clamp_y <= sample_y[25:17];
      clamp_same_y <= 1'b0;
    end
  end

  // Divide the column by three, x // 3 = (683 x) >> 11 for x below 2,048
  logic split_valid, split_same_y;
  logic [10:0] split_x;
  logic [8:0] split_y;
  logic [21:0] split_high, split_low;
  weights_t split_weights;

  always_ff @(posedge clock) begin
    split_valid <= clamp_valid && !drop;
    split_x <= clamp_x;
    split_y <= clamp_y;
    split_same_y <= clamp_same_y;
    split_weights <= clamp_weights;
    split_high <= (22'(clamp_x) << 9) + (22'(clamp_x) << 7) + (22'(clamp_x) << 5);
    split_low <= (22'(clamp_x) << 3) + (22'(clamp_x) << 1) + 22'(clamp_x);
  end

  logic triplet_valid, triplet_same_y;
  logic [10:0] triplet_x;
  logic [9:0] triplet;
  logic [8:0] triplet_y;
  weights_t triplet_weights;

  always_ff @(posedge clock) begin
    triplet_valid <= split_valid && !drop;
    triplet_x <= split_x;
    triplet <= 10'((split_high + split_low) >> 11);
    triplet_y <= split_y;
    triplet_same_y <= split_same_y;
    triplet_weights <= split_weights;
  end

  // Pick the word pair and both rows' lines and slots
  logic row_valid;
  logic [10:0] row_word;
  line_number_t [1:0] row_line;
  logic [1:0][10:0] row_slot_sum;
  weights_t row_weights;
  logic [1:0] triplet_select;

  assign triplet_select = 2'(triplet_x - 11'({triplet, 1'b0}) - 11'(triplet));

  always_ff @(posedge clock) begin
    row_valid <= triplet_valid && !drop;
    row_word <= {triplet, 1'b0} + 11'(triplet_select == 2'd2);
    row_weights <= triplet_weights;
    row_weights.select <= triplet_select;
    row_line[0] <= record.first + 24'(triplet_y);
    row_line[1] <= record.first + 24'(triplet_y) + 24'(!triplet_same_y);
    row_slot_sum[0] <= 11'(record.first_slot) + 11'(triplet_y);
    row_slot_sum[1] <= 11'(record.first_slot) + 11'(triplet_y) + 11'(!triplet_same_y);
  end

  // Wrap the slots, then start both row addresses
  logic wrap_valid;
  logic [10:0] wrap_word;
  line_number_t [1:0] wrap_line;
  slot_t [1:0] wrap_slot;
  weights_t wrap_weights;

  always_ff @(posedge clock) begin
    wrap_valid <= row_valid && !drop;
    wrap_word <= row_word;
    wrap_line <= row_line;
    wrap_weights <= row_weights;
    for (int row = 0; row < 2; row++)
      wrap_slot[row] <= (row_slot_sum[row] >= 11'(RING_SLOTS))
                      ? 10'(row_slot_sum[row] - 11'(RING_SLOTS)) : 10'(row_slot_sum[row]);
  end

  logic base_valid;
  logic [10:0] base_word;
  line_number_t [1:0] base_line;
  slot_t [1:0] base_slot;
  sram_address_t [1:0] base_high_part, base_low_part;
  weights_t base_weights;

  always_ff @(posedge clock) begin
    base_valid <= wrap_valid && !drop;
    base_word <= wrap_word;
    base_line <= wrap_line;
    base_weights <= wrap_weights;
    for (int row = 0; row < 2; row++) begin
      base_slot[row] <= wrap_slot[row];
      base_high_part[row] <= base_high({wrap_slot[row], VIEW});
      base_low_part[row] <= base_low({wrap_slot[row], VIEW});
    end
  end

  // Finish the four addresses of the sample, row iy first
  typedef struct packed {
    read_request_t [3:0] request;
    weights_t weights;
  } sample_t;

  logic start_valid;
  logic [10:0] start_word;
  line_number_t [1:0] start_line;
  slot_t [1:0] start_slot;
  sram_address_t [1:0] row_base;
  weights_t start_weights;

  always_ff @(posedge clock) begin
    start_valid <= base_valid && !drop;
    start_word <= base_word;
    start_line <= base_line;
    start_slot <= base_slot;
    start_weights <= base_weights;
    for (int row = 0; row < 2; row++)
      row_base[row] <= base_high_part[row] + base_low_part[row];
  end

  logic address_valid;
  sample_t address_sample;
  read_request_t [3:0] start_request;

  // Form the four requests with a genvar, because Icarus accepts a field select
  // after an index only when the index is constant
  for (genvar word = 0; word < 4; word++) begin : g_request
    assign start_request[word].line = start_line[word / 2];
    assign start_request[word].slot = start_slot[word / 2];
    assign start_request[word].address = row_base[word / 2] + 21'(start_word) + 21'(word % 2);
  end

  always_ff @(posedge clock) begin
    address_valid <= start_valid && !drop;
    address_sample.weights <= start_weights;
    address_sample.request <= start_request;
  end

  // Queue of finished samples in front of the issue stage
  sample_t sample_queue [QUEUE_SLOTS];
  sample_t queue_head;
  logic [2:0] queue_write, queue_read;
  logic queue_empty;
  logic [3:0] queued;

  assign queue_empty = queued == 4'd0;

  // Read the head sample whole, because a field select on an indexed element
  // stops Icarus
  assign queue_head = sample_queue[queue_read];

  always_ff @(posedge clock) begin
    if (address_valid)
      sample_queue[queue_write] <= address_sample;
    if (drop) begin
      queue_write <= '0;
      queue_read <= '0;
      queued <= '0;
    end else begin
      if (address_valid)
        queue_write <= queue_write + 3'd1;
      if (queue_pop)
        queue_read <= queue_read + 3'd1;
      queued <= queued + 4'(address_valid) - 4'(queue_pop);
    end
  end

  // Issue the four words of one sample through a registered handshake
  logic issue_valid, issue_ready;
  logic [1:0] issue_index;
  read_request_t [3:0] issue_request;
  logic issue_fire, request_fire, return_fire, request_plenty;
  logic credit_available;

  // Issue only while running, judged a cycle late; a read issued after a
  // failure still returns and gives its credit back
  always_ff @(posedge clock)
    running <= state == RUN && !failed && !flush;

  assign issue_fire = issue_valid && issue_ready && credit_available && running;
  assign queue_pop = !queue_empty && (!issue_valid || (issue_fire && issue_index == 2'd3));

  always_ff @(posedge clock) begin
    if (drop) begin
      issue_valid <= 1'b0;
      issue_index <= '0;
    end else begin
      if (issue_fire)
        issue_index <= issue_index + 2'd1;
      if (queue_pop) begin
        issue_valid <= 1'b1;
        issue_request <= queue_head.request;
      end else if (issue_fire && issue_index == 2'd3) begin
        issue_valid <= 1'b0;
      end
    end
  end

  line_store_skid #(.WIDTH($bits(read_request_t))) request_buffer (
    .clock(clock),
    .reset(clear),
    .in_valid(issue_fire),
    .in_ready(issue_ready),
    .in_data(issue_request[issue_index]),
    .out_valid(request_valid),
    .out_plenty(request_plenty),
    .out_ready(request_ready),
    .out_data(request_data)
  );

  assign request_fire = issue_fire;

  // Weights of the samples in flight, in issue order
  weights_t weights_queue [16];
  logic [3:0] weights_write, weights_read;
  logic weights_push, weights_pop;
  weights_t weights_head;

  assign weights_push = queue_pop;
  assign weights_head = weights_queue[weights_read];

  always_ff @(posedge clock) begin
    if (weights_push)
      weights_queue[weights_write] <= queue_head.weights;
    if (clear) begin
      weights_write <= '0;
      weights_read <= '0;
    end else begin
      if (weights_push)
        weights_write <= weights_write + 4'd1;
      if (weights_pop)
        weights_read <= weights_read + 4'd1;
    end
  end

  // Credits, one per read in flight
  assign return_ready = 1'b1;
  assign return_fire = return_valid;

  // Give each return's credit back a cycle late from a register, because the
  // return FIFO's empty flag sits across the die. The late credit keeps the
  // count at or below the true one: a request takes its credit in the cycle it
  // is issued, and a credit comes back only after its word has left the FIFO,
  // so at most 32 reads are ever between issue and return and the 64-entry
  // return FIFO cannot overflow. A return seen in the cycle before an abort or
  // reset is dropped with the rest, because the count restarts at 32.
  logic credit_return, credit_single;
  logic [CREDIT_BITS-1:0] credits_kept, credits_taken;

  always_ff @(posedge clock)
    credit_return <= return_fire && !reset && !sram_aborted;

  // Prepare both counts from registers, so that the issue only selects one.
  // A count of one is the only one that an issue can take to zero.
  assign credits_kept = credits + CREDIT_BITS'(credit_return);
  assign credits_taken = credits - CREDIT_BITS'(!credit_return);
  assign credit_single = credits == CREDIT_BITS'(1);

  always_ff @(posedge clock) begin
    if (reset || sram_aborted) begin
      credits <= CREDIT_BITS'(READ_CREDITS);
      credit_available <= 1'b1;
    end else if (request_fire) begin
      credits <= credits_taken;
      credit_available <= !credit_single || credit_return;
    end else begin
      credits <= credits_kept;
      credit_available <= credit_available || credit_return;
    end
  end

  // Gather the four words of a sample
  logic [1:0] gather_index;
  sram_word_t [3:0] gathered;
  logic gather_done;
  logic [4:0] gather_u, gather_v;

  assign weights_pop = return_fire && gather_index == 2'd3;

  always_ff @(posedge clock) begin
    gather_done <= 1'b0;
    if (clear) begin
      gather_index <= '0;
      gather_u <= '0;
      gather_v <= '0;
    end else begin
      if (return_fire) begin
        gathered[gather_index] <= return_data.word;
        gather_index <= gather_index + 2'd1;
        if (gather_index == 2'd3)
          gather_done <= 1'b1;
      end
      if (gather_done) begin
        gather_u <= gather_u + 5'd1;
        if (gather_u == 5'd31)
          gather_v <= gather_v + 5'd1;
      end
    end
  end

  // Pick the four source pixels from the word pairs
  function automatic pixel_t pick_pixel(logic [71:0] pair, logic [1:0] select, logic second);
    unique case ({select, second})
      3'b000: return pair[23:0];
      3'b001: return pair[47:24];
      3'b010: return pair[47:24];
      3'b011: return pair[71:48];
      3'b100: return pair[35:12];
      default: return pair[59:36];
    endcase
  endfunction

  pixel_t [3:0] source;
  logic [7:0] source_fx, source_fy;
  logic [4:0] source_u, source_v;
  logic [1:0] color;
  logic colors_active;
  weights_t gathered_weights;

  always_ff @(posedge clock) begin
    if (clear) begin
      colors_active <= 1'b0;
      color <= '0;
    end else if (gather_done) begin
      source[0] <= pick_pixel({gathered[1], gathered[0]}, gathered_weights.select, 1'b0);
      source[1] <= pick_pixel({gathered[1], gathered[0]}, gathered_weights.select, !gathered_weights.same_x);
      source[2] <= pick_pixel({gathered[3], gathered[2]}, gathered_weights.select, 1'b0);
      source[3] <= pick_pixel({gathered[3], gathered[2]}, gathered_weights.select, !gathered_weights.same_x);
      source_fx <= gathered_weights.fx;
      source_fy <= gathered_weights.fy;
      source_u <= gather_u;
      source_v <= gather_v;
      colors_active <= 1'b1;
      color <= '0;
    end else if (colors_active) begin
      color <= color + 2'd1;
      if (color == 2'd2)
        colors_active <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (weights_pop)
      gathered_weights <= weights_head;
  end

  // Interpolate one color a cycle, top and bottom along x, then along y, with
  // every product in its own stage
  typedef struct packed {
    logic valid;
    logic [1:0] color;
    logic [4:0] u;
    logic [4:0] v;
  } tag_t;

  tag_t step_tag, product_tag, mix_tag, difference_tag, blend_tag, result_tag;
  logic [7:0] step_top_left, step_bottom_left, product_top_left, product_bottom_left;
  logic signed [8:0] step_top_step, step_bottom_step;
  logic [7:0] step_fx, step_fy, product_fy, mix_fy, difference_fy;
  logic signed [17:0] top_product, bottom_product, top, bottom;
  logic signed [17:0] difference_top, difference, blend_top;
  logic signed [26:0] blend_product;
  logic [24:0] blended;

  always_ff @(posedge clock) begin
    step_tag.valid <= colors_active && !clear;
    step_tag.color <= color;
    step_tag.u <= source_u;
    step_tag.v <= source_v;
    step_fx <= source_fx;
    step_fy <= source_fy;
    step_top_left <= source[0][8 * color +: 8];
    step_bottom_left <= source[2][8 * color +: 8];
    step_top_step <= 9'(source[1][8 * color +: 8]) - 9'(source[0][8 * color +: 8]);
    step_bottom_step <= 9'(source[3][8 * color +: 8]) - 9'(source[2][8 * color +: 8]);

    product_tag <= step_tag;
    product_tag.valid <= step_tag.valid && !clear;
    product_fy <= step_fy;
    product_top_left <= step_top_left;
    product_bottom_left <= step_bottom_left;
    top_product <= 18'(step_top_step) * signed'(18'(step_fx));
    bottom_product <= 18'(step_bottom_step) * signed'(18'(step_fx));

    mix_tag <= product_tag;
    mix_tag.valid <= product_tag.valid && !clear;
    mix_fy <= product_fy;
    top <= signed'(18'({product_top_left, 8'd0})) + top_product;
    bottom <= signed'(18'({product_bottom_left, 8'd0})) + bottom_product;

    difference_tag <= mix_tag;
    difference_tag.valid <= mix_tag.valid && !clear;
    difference_fy <= mix_fy;
    difference_top <= top;
    difference <= bottom - top;

    blend_tag <= difference_tag;
    blend_tag.valid <= difference_tag.valid && !clear;
    blend_top <= difference_top;
    blend_product <= 27'(difference) * signed'(27'(difference_fy));

    result_tag <= blend_tag;
    result_tag.valid <= blend_tag.valid && !clear;
    blended <= 25'((27'(blend_top) <<< 8) + blend_product + 27'sd32768);
  end

  // Write each finished pixel to the patch RAM
  logic [7:0] assembled_red, assembled_green;

  always_ff @(posedge clock) begin
    patch_write_enable <= 1'b0;
    if (clear) begin
      pixels_written <= '0;
    end else if (result_tag.valid) begin
      unique case (result_tag.color)
        2'd0: assembled_red <= blended[23:16];
        2'd1: assembled_green <= blended[23:16];
        default: begin
          patch_write_enable <= !failed;
          patch_write_pixel <= {blended[23:16], assembled_green, assembled_red};
          patch_write_row <= result_tag.v;
          patch_write_column <= result_tag.u;
          pixels_written <= pixels_written + 11'd1;
        end
      endcase
    end
    patch_write_buffer <= buffer;
  end

  assign pipeline_empty = !issue_valid && !request_valid && !gather_done && !colors_active
                       && !step_tag.valid && !product_tag.valid && !mix_tag.valid
                       && !difference_tag.valid && !blend_tag.valid && !result_tag.valid;

  // Job counters on the power-on reset
  logic [31:0] job_count, line_store_count, aborted_count, last_cycles, longest_cycles;

  always_ff @(posedge clock) begin
    if (state == IDLE)
      cut_cycles <= 32'd1;
    else
      cut_cycles <= cut_cycles + 32'd1;
  end

  always_ff @(posedge clock) begin
    if (config_reset) begin
      job_count <= '0;
      line_store_count <= '0;
      aborted_count <= '0;
      last_cycles <= '0;
      longest_cycles <= '0;
    end else if (state == FINISH) begin
      job_count <= job_count + 32'd1;
      line_store_count <= line_store_count + 32'(failed && !aborted);
      aborted_count <= aborted_count + 32'(aborted);
      last_cycles <= cut_cycles;
      if (cut_cycles > longest_cycles)
        longest_cycles <= cut_cycles;
    end
  end

  // Register the request beside the counters, decode it into a one-hot select,
  // then take the selected counter, so every access is acknowledged three
  // clocks after its request
  logic request_read, request_access;
  logic [15:0] request_address;
  logic [4:0] read_select;
  logic address_known, answer_due, read_due;

  always_ff @(posedge clock) begin
    request_read <= cfg_read && !config_reset;
    request_access <= (cfg_read || cfg_write) && !config_reset;
    request_address <= cfg_address;
    address_known <= request_address[15:3] == 13'd0;
    if (config_reset) begin
      read_select <= '0;
      answer_due <= 1'b0;
      read_due <= 1'b0;
    end else begin
      for (int index = 0; index < 5; index++)
        read_select[index] <= request_read && request_address[2:0] == 3'(index);
      answer_due <= request_access;
      read_due <= request_read;
    end
  end

  always_ff @(posedge clock) begin
    if (config_reset)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= answer_due;
    if (config_reset || (read_due && !address_known))
      cfg_read_data <= '0;
    else if (read_due)
      cfg_read_data <= (job_count & {32{read_select[0]}})
                     | (line_store_count & {32{read_select[1]}})
                     | (aborted_count & {32{read_select[2]}})
                     | (last_cycles & {32{read_select[3]}})
                     | (longest_cycles & {32{read_select[4]}});
  end

  logic unused;
  assign unused = ^{cfg_write_data, blended[24], blended[15:0], request_plenty};

endmodule
