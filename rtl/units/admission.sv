// Job admission by projected times

module admission
  import sorter_pkg::*;
  import pairing_pkg::*;
(
  input  logic         clock,
  input  logic         reset,

  input  logic [31:0]  cut_bound_setting,
  input  logic [31:0]  array_bound_setting,
  input  logic [31:0]  command_margin_setting,

  input  logic         trigger,
  input  line_number_t trigger_line,
  input  logic [31:0]  trigger_time,
  input  logic [31:0]  time_now,

  input  logic         job_valid,
  output logic         job_ready,
  input  job_t         job,

  output logic         admitted_valid,
  input  logic         admitted_ready,
  output admitted_t    admitted,

  output logic         default_valid,
  input  logic         default_ready,
  output decision_t    default_decision
);

  localparam int TIME_LINES = 512;

  // Keep local copies of the bounds, which sit far away
  logic [31:0] cut_bound;
  logic [31:0] array_bound;
  logic [31:0] command_margin;

  always_ff @(posedge clock) begin
    cut_bound <= cut_bound_setting;
    array_bound <= array_bound_setting;
    command_margin <= command_margin_setting;
  end

  // Keep the trigger times of 512 lines
  logic time_read;
  logic [8:0] time_address;
  logic [31:0] time_data;

  pairing_ram #(.WIDTH(32), .DEPTH(TIME_LINES)) trigger_times (
    .clock(clock),
    .write_enable(trigger && !reset),
    .write_address(trigger_line[8:0]),
    .write_data(trigger_time),
    .read_enable(time_read),
    .read_address(time_address),
    .read_data(time_data)
  );

  // Land the read data beside the block RAM. A read issued in one state is
  // seen two states later.
  logic [31:0] time_landed;

  always_ff @(posedge clock) time_landed <= time_data;

  logic recorded;
  line_number_t current_line;
  line_number_t first_recorded;

  always_ff @(posedge clock) begin
    if (reset) begin
      recorded <= 1'b0;
      current_line <= '0;
      first_recorded <= '0;
    end else if (trigger) begin
      recorded <= 1'b1;
      current_line <= trigger_line;
      if (!recorded) first_recorded <= trigger_line;
    end
  end

  typedef enum logic [4:0] {
    ADMIT_IDLE,
    ADMIT_LINES,
    ADMIT_WAIT,
    ADMIT_READ_DEADLINE,
    ADMIT_READ_READY,
    ADMIT_CAPTURE,
    ADMIT_DEADLINE,
    ADMIT_START,
    ADMIT_START_PICK,
    ADMIT_CUT_END,
    ADMIT_BASE,
    ADMIT_BASE_PICK,
    ADMIT_FINISH,
    ADMIT_MARGIN,
    ADMIT_CHECK,
    ADMIT_DECIDE,
    ADMIT_DEFAULT
  } admit_state_t;

  admit_state_t state;
  job_t current;
  line_number_t deadline_line;
  line_number_t ready_line;
  line_number_t target_line;
  line_number_t ahead;
  line_number_t deadline_age;
  line_number_t ready_age;
  line_number_t deadline_lead;
  line_number_t ready_lead;
  logic deadline_age_ok;
  logic ready_age_ok;
  logic deadline_early;
  logic ready_early;
  logic deadline_held;
  logic ready_held;
  logic [31:0] deadline_time;
  logic [31:0] ready_time;
  logic [31:0] deadline;
  logic [31:0] cut_start;
  logic [31:0] cut_end;
  logic [31:0] finish_base;
  logic [31:0] finish;
  logic [31:0] finish_margin;
  logic start_later;
  logic base_later;
  logic late;
  logic has_previous;
  logic [31:0] last_cut_end;
  logic [31:0] last_finish;
  logic [31:0] age;
  logic stale;
  logic [3:0] outcome;
  projection_t outcome_projection;

  assign job_ready = state == ADMIT_IDLE && !reset;
  assign age = time_now - last_finish;

  // Judge the wait in a register, from the second waiting cycle on, when the
  // distance to the target line is the current job's
  logic waited;
  logic wait_over;

  always_ff @(posedge clock) begin
    ahead <= target_line - current_line;
    waited <= !reset && state == ADMIT_WAIT;
    wait_over <= !reset && state == ADMIT_WAIT && waited && recorded
                 && !(!ahead[23] && ahead != '0 && ahead <= 24'd64);
  end

  // Forget a projection older than 2^30 cycles so that serial comparisons of
  // times stay within half the time range. The flag skips the cycle in which
  // a new projection is kept.
  always_ff @(posedge clock)
    stale <= state != ADMIT_DECIDE && !age[31] && age[30];

  assign time_read = state == ADMIT_READ_DEADLINE || state == ADMIT_READ_READY;
  assign time_address = (state == ADMIT_READ_DEADLINE) ? deadline_line[8:0] : ready_line[8:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= ADMIT_IDLE;
      has_previous <= 1'b0;
      last_cut_end <= '0;
      last_finish <= '0;
      default_valid <= 1'b0;
      admitted_valid <= 1'b0;
    end else begin
      admitted_valid <= 1'b0;
      case (state)
        ADMIT_IDLE: begin
          if (has_previous && stale) has_previous <= 1'b0;
          current <= job;
          if (job_valid) state <= ADMIT_LINES;
        end

        ADMIT_LINES: begin
          deadline_line <= current.has_a ? current.last_a : current.last_b;
          ready_line <= current.step + 24'd3;
          target_line <= (current.cause == CAUSE_CLASSIFIED) ? current.step + 24'd3
                                                            : (current.has_a ? current.last_a : current.last_b);
          state <= ADMIT_WAIT;
        end

        // Wait for the trigger of the line the decision needs
        ADMIT_WAIT: if (wait_over) state <= ADMIT_READ_DEADLINE;

        // A line's time is held from its trigger until 511 triggers later
        ADMIT_READ_DEADLINE: begin
          deadline_age <= current_line - deadline_line;
          ready_age <= current_line - ready_line;
          deadline_lead <= first_recorded - deadline_line;
          ready_lead <= first_recorded - ready_line;
          state <= ADMIT_READ_READY;
        end

        ADMIT_READ_READY: begin
          deadline_age_ok <= !deadline_age[23] && deadline_age < 24'(TIME_LINES);
          ready_age_ok <= !ready_age[23] && ready_age < 24'(TIME_LINES);
          deadline_early <= !deadline_lead[23] && deadline_lead != '0;
          ready_early <= !ready_lead[23] && ready_lead != '0;
          state <= ADMIT_CAPTURE;
        end

        ADMIT_CAPTURE: begin
          deadline_time <= time_landed;
          deadline_held <= recorded && !deadline_early && deadline_age_ok;
          ready_held <= recorded && !ready_early && ready_age_ok;
          state <= ADMIT_DEADLINE;
        end

        ADMIT_DEADLINE: begin
          ready_time <= time_landed;
          deadline <= deadline_held ? deadline_time + DEADLINE_CYCLES : '0;
          state <= ADMIT_START;
        end

        // Project the cut and the classification
        ADMIT_START: begin
          start_later <= has_previous && time_earlier(ready_time, last_cut_end);
          state <= ADMIT_START_PICK;
        end

        ADMIT_START_PICK: begin
          cut_start <= start_later ? last_cut_end : ready_time;
          state <= ADMIT_CUT_END;
        end

        ADMIT_CUT_END: begin
          cut_end <= cut_start + cut_bound;
          state <= ADMIT_BASE;
        end

        ADMIT_BASE: begin
          base_later <= has_previous && time_earlier(cut_end, last_finish);
          state <= ADMIT_BASE_PICK;
        end

        ADMIT_BASE_PICK: begin
          finish_base <= base_later ? last_finish : cut_end;
          state <= ADMIT_FINISH;
        end

        ADMIT_FINISH: begin
          finish <= finish_base + array_bound;
          state <= ADMIT_MARGIN;
        end

        ADMIT_MARGIN: begin
          finish_margin <= finish + command_margin;
          state <= ADMIT_CHECK;
        end

        ADMIT_CHECK: begin
          late <= time_earlier(deadline, finish_margin);
          state <= ADMIT_DECIDE;
        end

        ADMIT_DECIDE: begin
          outcome_projection.deadline <= deadline;
          outcome_projection.cut_start <= cut_start;
          outcome_projection.finish <= finish;
          if (current.cause != CAUSE_CLASSIFIED) begin
            outcome <= current.cause;
            outcome_projection.cut_start <= '0;
            outcome_projection.finish <= '0;
            default_valid <= 1'b1;
            state <= ADMIT_DEFAULT;
          end else if (!deadline_held || !ready_held) begin
            outcome <= CAUSE_LATE;
            outcome_projection.cut_start <= '0;
            outcome_projection.finish <= '0;
            default_valid <= 1'b1;
            state <= ADMIT_DEFAULT;
          end else if (late) begin
            outcome <= CAUSE_LATE;
            default_valid <= 1'b1;
            state <= ADMIT_DEFAULT;
          end else if (!admitted_ready) begin
            outcome <= CAUSE_QUEUE_FULL;
            default_valid <= 1'b1;
            state <= ADMIT_DEFAULT;
          end else begin
            admitted_valid <= 1'b1;
            has_previous <= 1'b1;
            last_cut_end <= cut_end;
            last_finish <= finish;
            state <= ADMIT_IDLE;
          end
        end

        ADMIT_DEFAULT: begin
          if (default_ready) begin
            default_valid <= 1'b0;
            state <= ADMIT_IDLE;
          end
        end

        default: state <= ADMIT_IDLE;
      endcase
    end
  end

  // Present the admitted job and the default
  always_comb begin
    admitted.job = current;
    admitted.projection.deadline = outcome_projection.deadline;
    admitted.projection.cut_start = outcome_projection.cut_start;
    admitted.projection.finish = outcome_projection.finish;
  end

  always_comb begin
    default_decision = '0;
    default_decision.job = current;
    default_decision.projection = outcome_projection;
    default_decision.cause = outcome;
    default_decision.class_code = NO_CLASS;
  end

endmodule
