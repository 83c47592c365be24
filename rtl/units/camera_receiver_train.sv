// Camera Link pixel lane delay training

module camera_receiver_train #(
  parameter int TRAIN_STEP = 2,
  parameter int TRAIN_SETTLE = 16,
  parameter int TRAIN_MARGIN = 4,
  parameter int TRAIN_COVERAGE = 16,
  parameter int TRAIN_MINIMUM = 16,
  parameter int TRAIN_HALF_EYE = 24,
  parameter int TRAIN_ROTATE = 48,
  parameter int TRAIN_ATTEMPTS = 2,
  parameter int TRAIN_LINES = 144,
  parameter int MOVE_GAP = 4
) (
  input  logic            clock,
  input  logic            reset,

  input  logic            active,
  input  logic            hold,
  input  logic [2:0][6:0] lane_words,
  input  logic            line_valid,
  input  logic            line_end,
  input  logic            line_good,

  output logic [2:0]      delay_move,
  output logic            delay_direction,
  output logic            delay_load,
  output logic            done,

  output logic [2:0][6:0] tap,
  output logic [2:0]      rotate,
  output logic [2:0]      trained,
  output logic [2:0][6:0] eye_first,
  output logic [2:0][6:0] eye_last,
  output logic [2:0]      eye_end,
  output logic [2:0][7:0] clean_taps,
  output logic [2:0][7:0] unknown_taps,
  output logic [1:0]      step_code,
  output logic [1:0]      attempt
);

  localparam int LAST_TAP = 128 - TRAIN_STEP;
  localparam int POSITIONS = 128 / TRAIN_STEP;
  localparam int HALF_LOW = (2 * TRAIN_ROTATE * 7) / 10;
  localparam int HALF_HIGH = (2 * TRAIN_ROTATE * 13) / 10;

  typedef logic [6:0] tap_t;

  typedef enum logic [3:0] {
    IDLE,
    BEGIN,
    DWELL,
    STORE,
    STEP,
    JUDGE,
    DRAIN,
    ACCEPT,
    CENTRE,
    FINISHED
  } step_t;

  step_t step;
  logic store_write;
  assign store_write = step == STORE;
  assign step_code = (step == IDLE) ? 2'd0 : (step == FINISHED) ? 2'd3
                   : (step == CENTRE) ? 2'd2 : 2'd1;

  // Keep the two words before the present one
  logic [2:0][6:0] word_middle, word_first;
  logic valid_middle, valid_first;

  always_ff @(posedge clock) begin
    word_middle <= lane_words;
    word_first <= word_middle;
    valid_middle <= line_valid;
    valid_first <= valid_middle;
  end

  // Flag isolated bits and the serial neighbours that differ
  // A bit is isolated when it differs from the clock before and the clocks before and after agree.
  // Boundary 0 lies between the last bit of one word and the first bit of the next.
  logic [2:0][6:0] isolated, differs;

  for (genvar lane = 0; lane < 3; lane++) begin : gen_flags
    assign isolated[lane] = {7{line_valid && valid_middle && valid_first}}
        & (word_middle[lane] ^ word_first[lane]) & ~(word_first[lane] ^ lane_words[lane]);
    assign differs[lane][0] = line_valid && valid_middle && (word_middle[lane][0] != lane_words[lane][6]);
    for (genvar boundary = 1; boundary < 7; boundary++) begin : gen_boundary
      assign differs[lane][boundary] = line_valid && (lane_words[lane][boundary] != lane_words[lane][boundary - 1]);
    end
  end

  // Count over one whole line that starts after the delay has settled
  logic armed, counting, line_start;
  logic [4:0] settle;
  logic [2:0][13:0] events;
  logic [2:0][6:0][8:0] activity;
  logic [2:0] covered;
  logic [2:0][2:0] isolated_count;

  for (genvar lane = 0; lane < 3; lane++) begin : gen_isolated_count
    always_comb begin
      isolated_count[lane] = '0;
      for (int bit_index = 0; bit_index < 7; bit_index++)
        isolated_count[lane] = isolated_count[lane] + 3'(isolated[lane][bit_index]);
    end
  end

  assign line_start = armed && !counting && line_valid && !valid_middle;

  always_ff @(posedge clock) begin
    if (line_start) begin
      events <= '0;
    end else if (counting) begin
      for (int lane = 0; lane < 3; lane++)
        events[lane] <= events[lane] + 14'(isolated_count[lane]);
    end
  end

  // Index the lane by a genvar, because Icarus takes no loop variable before a further select
  for (genvar lane = 0; lane < 3; lane++) begin : gen_activity
    always_ff @(posedge clock) begin
      if (line_start) begin
        activity[lane] <= '0;
      end else if (counting) begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          if (differs[lane][bit_index] && activity[lane][bit_index] != 9'(16 * TRAIN_COVERAGE))
            activity[lane][bit_index] <= activity[lane][bit_index] + 1'b1;
        end
      end
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : gen_covered
    always_comb begin
      covered[lane] = 1'b1;
      for (int bit_index = 0; bit_index < 7; bit_index++)
        if (activity[lane][bit_index] != 9'(16 * TRAIN_COVERAGE)) covered[lane] = 1'b0;
    end
  end

  // Store each position's count, one word a lane, in units of 16 events
  logic [10:0] counts [0:4 * POSITIONS - 1];
  logic [10:0] count_word, judged_word;
  logic [7:0] judge_address;
  logic [1:0] store_lane;
  logic [9:0] store_count;
  logic [6:0] position;

  assign store_count = 10'(events[store_lane] >> 4);
  assign count_word = {store_count, covered[store_lane]};

  always_ff @(posedge clock) begin
    if (store_write) counts[{position[5:0], store_lane}] <= count_word;
    judged_word <= counts[judge_address];
  end

  // Judge a stored word against the noise floor of its lane
  // The floor is the least count of the lane over the sweep, so the events that pixel noise gives
  // at every tap are not taken for an edge. The count is summed over the word's seven bits, because
  // in the eye of the bit before each bit holds its neighbour's events. A tap is known clean only
  // when every bit boundary changed often enough for an edge on it to pass the margin without noise.
  // The judgement takes a register of its own before the runs to keep the path short.
  logic [2:0][9:0] floor;
  logic read_valid, judged_valid;
  logic [1:0] read_lane, judged_lane;
  tap_t read_tap, judged_tap;
  logic read_unclean, judged_unclean, judged_clean;

  assign read_unclean = 11'(judged_word[10:1])
      > 11'(floor[read_lane]) + 11'(floor[read_lane] >> 2) + 11'(TRAIN_MARGIN);

  always_ff @(posedge clock) begin
    judged_valid <= read_valid;
    judged_lane <= read_lane;
    judged_tap <= read_tap;
    judged_unclean <= read_unclean;
    judged_clean <= !read_unclean && judged_word[0];
  end

  // Place the centre of a run
  // A run that reaches either end of the range shows one edge only, so its centre is placed
  // half of the narrowest budgeted eye inside that edge.
  function automatic logic [7:0] run_length(input tap_t first, input tap_t last);
    return 8'(last) - 8'(first) + 8'(TRAIN_STEP);
  endfunction

  function automatic tap_t run_centre(input tap_t first, input tap_t last);
    logic [7:0] sum;
    if (first == '0 && last != tap_t'(LAST_TAP))
      return (last >= tap_t'(TRAIN_HALF_EYE)) ? last - tap_t'(TRAIN_HALF_EYE) : '0;
    if (first != '0 && last == tap_t'(LAST_TAP))
      return (first <= tap_t'(LAST_TAP - TRAIN_HALF_EYE)) ? first + tap_t'(TRAIN_HALF_EYE)
                                                          : tap_t'(LAST_TAP);
    sum = 8'(first) + 8'(last);
    return tap_t'(sum >> 1);
  endfunction

  // Sweep, judge, retry and move each lane to its centre
  logic [2:0] gap;
  logic [2:0] steps_left;
  logic [7:0] line_total;

  logic [2:0] in_stretch, from_start, start_ok, have_clean, previous_clean;
  tap_t [2:0] first_clean, last_clean;
  logic [2:0] in_zone, zone_pending;
  tap_t [2:0] zone_first;
  logic [2:0] have_best, best_bounded, best_before, best_end;
  logic [2:0][7:0] best_length;
  tap_t [2:0] best_centre, best_first, best_last;
  logic [2:0][7:0] sweep_clean, sweep_unknown;

  logic [2:0] accepted, accepted_before;
  tap_t [2:0] accepted_centre;

  // Decide the rotation of a bounded run from the unclean zone above it
  // The zone is centred half a bit above the run's centre, so the half bit is measured in taps and
  // the tap size drops out. A zone that is implausibly near or far falls back to TRAIN_ROTATE.
  function automatic logic bit_before(input logic [7:0] centre_twice, input logic [7:0] zone_twice);
    logic [8:0] half_twice;
    half_twice = 9'(zone_twice) - 9'(centre_twice);
    if (zone_twice > centre_twice && half_twice >= 9'(HALF_LOW) && half_twice <= 9'(HALF_HIGH))
      return 9'(centre_twice) >= half_twice;
    return centre_twice >= 8'(2 * TRAIN_ROTATE);
  endfunction

  always_ff @(posedge clock) begin
    delay_move <= '0;
    delay_load <= 1'b0;
    read_valid <= 1'b0;

    if (reset || !hold) begin
      step <= IDLE;
      done <= 1'b0;
      armed <= 1'b0;
      counting <= 1'b0;
      delay_direction <= 1'b0;
      tap <= '0;
      rotate <= '0;
      trained <= '0;
      eye_first <= '0;
      eye_last <= '0;
      eye_end <= '0;
      clean_taps <= '0;
      unknown_taps <= '0;
      attempt <= '0;
      accepted <= '0;
    end else begin
      if (line_end && line_total != 8'hFF) line_total <= line_total + 1'b1;

      unique case (step)
        IDLE: begin
          if (active) begin
            attempt <= '0;
            accepted <= '0;
            line_total <= '0;
            step <= BEGIN;
          end
        end

        // Return every lane to tap 0 and clear the sweep
        BEGIN: begin
          delay_load <= 1'b1;
          delay_direction <= 1'b0;
          tap <= '0;
          position <= '0;
          settle <= '0;
          armed <= 1'b0;
          counting <= 1'b0;
          floor <= '1;
          in_stretch <= '0;
          in_zone <= '0;
          zone_pending <= '0;
          have_best <= '0;
          sweep_clean <= '0;
          sweep_unknown <= '0;
          step <= DWELL;
        end

        // Count one line at the present tap, and a bad line again
        DWELL: begin
          if (settle != 5'(TRAIN_SETTLE)) settle <= settle + 1'b1;
          if (settle == 5'(TRAIN_SETTLE) && !line_valid) armed <= 1'b1;
          if (line_start) counting <= 1'b1;
          if (counting && line_end) begin
            counting <= 1'b0;
            if (line_good) begin
              armed <= 1'b0;
              store_lane <= '0;
              step <= STORE;
            end
          end
          if (line_total >= 8'(TRAIN_LINES)) step <= ACCEPT;
        end

        // Write the three lane words and lower the floors
        STORE: begin
          if (store_count < floor[store_lane]) floor[store_lane] <= store_count;
          store_lane <= store_lane + 1'b1;
          if (store_lane == 2'd2) begin
            if (position == 7'(POSITIONS - 1)) begin
              judge_address <= '0;
              step <= JUDGE;
            end else begin
              position <= position + 1'b1;
              steps_left <= 3'(TRAIN_STEP);
              gap <= '0;
              step <= STEP;
            end
          end
        end

        // Move every lane two taps longer, one tap every few clocks
        STEP: begin
          gap <= gap + 1'b1;
          if (gap == 3'(MOVE_GAP - 1)) begin
            gap <= '0;
            if (steps_left == '0) begin
              settle <= '0;
              step <= DWELL;
            end else begin
              steps_left <= steps_left - 1'b1;
              delay_move <= 3'b111;
              for (int lane = 0; lane < 3; lane++) tap[lane] <= tap[lane] + 1'b1;
            end
          end
        end

        // Read the stored words back in tap order, one lane a clock
        JUDGE: begin
          if (judge_address[1:0] != 2'd3) begin
            read_valid <= 1'b1;
            read_lane <= judge_address[1:0];
            read_tap <= tap_t'({judge_address[7:2], 1'b0});
          end
          judge_address <= judge_address + 1'b1;
          if (judge_address == 8'(4 * POSITIONS - 1)) step <= DRAIN;
        end

        // Let the last judged word reach the runs
        DRAIN: step <= ACCEPT;

        // Keep each lane's first accepted run, then sweep again or go to the centres
        ACCEPT: begin
          logic [2:0] taken;
          for (int lane = 0; lane < 3; lane++) begin
            taken[lane] = accepted[lane] || have_best[lane];
            if (!accepted[lane] && have_best[lane]) begin
              accepted_centre[lane] <= best_centre[lane];
              accepted_before[lane] <= best_before[lane];
              eye_first[lane] <= best_first[lane];
              eye_last[lane] <= best_last[lane];
              eye_end[lane] <= best_end[lane];
            end
            clean_taps[lane] <= sweep_clean[lane];
            unknown_taps[lane] <= sweep_unknown[lane];
          end
          accepted <= taken;
          attempt <= attempt + 1'b1;
          gap <= '0;
          if (taken == 3'b111 || 32'(attempt) == TRAIN_ATTEMPTS - 1 || line_total >= 8'(TRAIN_LINES)) begin
            delay_direction <= 1'b1;
            step <= CENTRE;
          end else begin
            step <= BEGIN;
          end
        end

        // Walk each lane down to its centre, one tap every few clocks
        CENTRE: begin
          logic [2:0] moving;
          gap <= gap + 1'b1;
          if (gap == 3'(MOVE_GAP - 1)) begin
            gap <= '0;
            for (int lane = 0; lane < 3; lane++) begin
              moving[lane] = tap[lane] != (accepted[lane] ? accepted_centre[lane] : '0);
              if (moving[lane]) begin
                delay_move[lane] <= 1'b1;
                tap[lane] <= tap[lane] - 1'b1;
              end
            end
            if (moving == '0) begin
              trained <= accepted;
              rotate <= accepted & accepted_before;
              done <= 1'b1;
              step <= FINISHED;
            end
          end
        end

        FINISHED: ;

        default: step <= IDLE;
      endcase

      // Track the stretches between unclean taps, one judged word a clock
      if (judged_valid) begin
        for (int lane = 0; lane < 3; lane++) begin
          if (judged_lane == 2'(lane)) begin
            logic top, close, valid, better, bounded;
            tap_t first, last;
            top = judged_tap == tap_t'(LAST_TAP);
            if (judged_clean) sweep_clean[lane] <= sweep_clean[lane] + 8'(TRAIN_STEP);
            if (!judged_clean && !judged_unclean) sweep_unknown[lane] <= sweep_unknown[lane] + 8'(TRAIN_STEP);

            // Close the stretch at an unclean tap or at the top of the range
            close = (in_stretch[lane] && judged_unclean) || (!judged_unclean && top);
            first = from_start[lane] || (!in_stretch[lane] && judged_tap == '0) ? tap_t'(0)
                  : in_stretch[lane] ? first_clean[lane] : judged_tap;
            last = (!judged_unclean && top) ? tap_t'(LAST_TAP) : last_clean[lane];
            valid = (in_stretch[lane] ? (have_clean[lane] || (!judged_unclean && judged_clean))
                                      : judged_clean)
                && (from_start[lane] || start_ok[lane] || !in_stretch[lane])
                && (top && !judged_unclean || previous_clean[lane])
                && !((from_start[lane] || (!in_stretch[lane] && judged_tap == '0)) && top && !judged_unclean)
                && run_length(first, last) >= 8'(TRAIN_MINIMUM);

            // Keep a bounded run before one at an end, then the longer, then the lower
            bounded = first != '0 && last != tap_t'(LAST_TAP);
            better = close && valid;
            if (better && have_best[lane])
              better = (bounded && !best_bounded[lane])
                  || (bounded == best_bounded[lane] && run_length(first, last) > best_length[lane]);
            if (better) begin
              have_best[lane] <= 1'b1;
              best_bounded[lane] <= bounded;
              best_length[lane] <= run_length(first, last);
              best_centre[lane] <= run_centre(first, last);
              best_first[lane] <= first;
              best_last[lane] <= last;
              best_end[lane] <= !bounded;
              best_before[lane] <= last == tap_t'(LAST_TAP)
                  || (bounded && 8'(first) + 8'(last) >= 8'(2 * TRAIN_ROTATE));
              zone_pending[lane] <= bounded;
            end

            // Follow the unclean zone above the best run to measure half a bit
            if (judged_unclean) begin
              in_stretch[lane] <= 1'b0;
              previous_clean[lane] <= 1'b0;
              if (!in_zone[lane]) begin
                in_zone[lane] <= 1'b1;
                zone_first[lane] <= judged_tap;
              end
            end else begin
              if (in_zone[lane]) begin
                in_zone[lane] <= 1'b0;
                if (zone_pending[lane]) begin
                  zone_pending[lane] <= 1'b0;
                  best_before[lane] <= bit_before(8'(best_first[lane]) + 8'(best_last[lane]),
                                                  8'(zone_first[lane]) + 8'(judged_tap - tap_t'(TRAIN_STEP)));
                end
              end
              if (!in_stretch[lane]) begin
                in_stretch[lane] <= 1'b1;
                from_start[lane] <= judged_tap == '0;
                start_ok[lane] <= judged_tap == '0 || judged_clean;
                have_clean[lane] <= 1'b0;
              end
              if (judged_clean) begin
                if (!in_stretch[lane] || !have_clean[lane]) first_clean[lane] <= judged_tap;
                have_clean[lane] <= 1'b1;
                last_clean[lane] <= judged_tap;
              end
              previous_clean[lane] <= judged_clean;
            end
          end
        end
      end
    end
  end

endmodule
