// Cut and classification sequencer

module job_sequencer
  import sorter_pkg::*;
  import pairing_pkg::*;
(
  input  logic               clock,
  input  logic               reset,
  input  logic [31:0]        time_now,

  input  logic               admitted_valid,
  output logic               admitted_ready,
  input  admitted_t          admitted,

  output logic                       store_request,
  output handle_t                    store_handle,
  output logic                       store_upper,
  input  logic                       store_grant,
  input  logic                       store_valid,
  input  logic [RECORD_ROW_BITS-1:0] store_data,

  output logic [1:0]         cut_valid,
  input  logic [1:0]         cut_ready,
  output cut_view_t [1:0]    cut_view,
  output logic [31:0]        cut_number,
  output logic               cut_buffer,
  input  logic [1:0]         cut_done,
  input  logic [1:0]         cut_aborted,
  input  logic [1:0]         cut_line_missing,

  output logic               classify_start,
  output logic               classify_buffer,
  input  logic               classify_busy,
  input  logic               classify_done,
  input  logic [7:0][31:0]   classify_scores,
  input  logic [2:0]         classify_class,

  output logic               decision_valid,
  input  logic               decision_ready,
  output decision_t          decision,

  output logic               late_result
);

  typedef enum logic [3:0] {
    CUT_EMPTY,
    CUT_FETCH_A,
    CUT_WAIT_A,
    CUT_FETCH_B,
    CUT_WAIT_B,
    CUT_OFFER,
    CUT_RUNNING,
    CUT_FAILED,
    CUT_READY
  } cut_state_t;

  typedef enum logic [1:0] {
    CLASS_EMPTY,
    CLASS_RUNNING,
    CLASS_DONE
  } class_state_t;

  // Decision sources, in the order they are served
  typedef enum logic [2:0] {
    PICK_CLASSIFIED,
    PICK_LINE_STORE,
    PICK_ABORTED,
    PICK_LATE_CLASS,
    PICK_LATE_CUT
  } pick_t;

  // Place a stored row in a record to read its fields
  object_record_t upper_record;
  object_record_t lower_record;

  assign upper_record = object_record_t'({store_data, RECORD_LOW_BITS'(0)});
  assign lower_record = object_record_t'({RECORD_ROW_BITS'(0), store_data[RECORD_LOW_BITS-1:0]});

  // Alternate the patch buffers
  logic [1:0] buffer_busy;
  logic next_buffer;

  // Cut stage
  cut_state_t cut_state;
  admitted_t cut_job;
  logic cut_defaulted;
  logic [1:0] cut_accepted;
  logic [1:0] cut_finished;
  logic [1:0] cut_abort_seen;
  logic [1:0] cut_missing_seen;

  // Classification stage
  class_state_t class_state;
  admitted_t class_job;
  logic class_buffer;
  logic class_defaulted;
  logic [2:0] class_result;
  logic [7:0][31:0] class_scores;
  logic [31:0] class_finish;

  // Decode the stages once
  logic cut_failed;
  logic cut_live;
  logic class_done;
  logic class_live;

  assign cut_failed = cut_state == CUT_FAILED;
  assign cut_live = cut_state != CUT_EMPTY && cut_state != CUT_FAILED && !cut_defaulted;
  assign class_done = class_state == CLASS_DONE;
  assign class_live = class_state == CLASS_RUNNING && !class_defaulted;

  // Flag jobs past their projected finish. Projections stay within 2^30
  // cycles of the time, so the sign of the difference decides.
  logic overdue_class;
  logic overdue_cut;
  logic [31:0] class_margin;
  logic [31:0] cut_margin;

  assign class_margin = class_job.projection.finish - time_now;
  assign cut_margin = cut_job.projection.finish - time_now;

  always_ff @(posedge clock) begin
    overdue_class <= !reset && class_live && class_margin[31];
    overdue_cut <= !reset && cut_live && cut_margin[31];
  end

  // Pick a decision source, then build the decision from it a cycle later.
  // The picked job's registers stay unchanged until that cycle has passed.
  logic pick_valid;
  pick_t pick;
  logic decision_slot;
  logic take_classified;
  logic take_failed;
  logic take_overdue_class;
  logic take_overdue_cut;

  assign decision_slot = !decision_valid && !pick_valid;
  assign take_classified = decision_slot && class_done;
  assign take_failed = decision_slot && !class_done && cut_failed;
  assign take_overdue_class = decision_slot && !class_done && !cut_failed && class_live && overdue_class;
  assign take_overdue_cut = decision_slot && !class_done && !cut_failed && !(class_live && overdue_class)
                            && cut_live && overdue_cut;

  always_ff @(posedge clock) begin
    if (reset) pick_valid <= 1'b0;
    else pick_valid <= take_classified || take_failed || take_overdue_class || take_overdue_cut;
    if (take_classified) pick <= PICK_CLASSIFIED;
    else if (take_failed && |cut_missing_seen) pick <= PICK_LINE_STORE;
    else if (take_failed) pick <= PICK_ABORTED;
    else if (take_overdue_class) pick <= PICK_LATE_CLASS;
    else pick <= PICK_LATE_CUT;
  end

  always_ff @(posedge clock) begin
    if (pick_valid) begin
      decision <= '0;
      decision.class_code <= NO_CLASS;
      case (pick)
        PICK_CLASSIFIED: begin
          decision.job <= class_job.job;
          decision.projection <= class_job.projection;
          decision.cause <= CAUSE_CLASSIFIED;
          decision.class_code <= {1'b0, class_result};
          decision.actual_finish <= class_finish;
          decision.scores <= class_scores;
        end
        PICK_LATE_CLASS: begin
          decision.job <= class_job.job;
          decision.projection <= class_job.projection;
          decision.cause <= CAUSE_LATE;
        end
        default: begin
          decision.job <= cut_job.job;
          decision.projection <= cut_job.projection;
          decision.cause <= (pick == PICK_LINE_STORE) ? CAUSE_LINE_STORE
                          : (pick == PICK_ABORTED) ? CAUSE_ABORTED : CAUSE_LATE;
        end
      endcase
    end
    if (reset) decision_valid <= 1'b0;
    else if (pick_valid) decision_valid <= 1'b1;
    else if (decision_ready) decision_valid <= 1'b0;
  end

  // Read both rows of both records of the cut job, the upper row first
  logic fetch_lower;

  assign store_request = cut_state == CUT_FETCH_A || cut_state == CUT_FETCH_B;
  assign store_handle = (cut_state == CUT_FETCH_A) ? cut_job.job.handle_a : cut_job.job.handle_b;
  assign store_upper = !fetch_lower;

  // Take the next admitted job into a register, so the queue sees a ready
  // that comes straight from a flop
  logic waiting_valid;
  admitted_t waiting;
  logic cut_take;

  // Judge each stage's take a cycle ahead. Nothing but the take itself ends
  // the conditions of a cut take. A class take also needs the cut job not
  // defaulted in the meantime.
  logic cut_take_due;
  logic class_take_due;
  logic class_take;

  always_ff @(posedge clock) begin
    cut_take_due <= !reset && !cut_take && waiting_valid && cut_state == CUT_EMPTY && !buffer_busy[next_buffer];
    class_take_due <= !reset && !class_take && cut_state == CUT_READY && !cut_defaulted
                      && class_state == CLASS_EMPTY && !classify_busy;
  end

  assign admitted_ready = !reset && !waiting_valid;
  assign cut_take = cut_take_due;

  always_ff @(posedge clock) begin
    if (!waiting_valid) waiting <= admitted;
    if (reset) waiting_valid <= 1'b0;
    else if (!waiting_valid) waiting_valid <= admitted_valid;
    else if (cut_take) waiting_valid <= 1'b0;
  end
  assign cut_valid = (cut_state == CUT_OFFER) ? ~cut_accepted : 2'b00;
  assign cut_number = cut_job.job.number;

  // Start classification of a cut job once the array is free
  assign class_take = class_take_due && !cut_defaulted;
  assign classify_start = class_take;
  assign classify_buffer = cut_buffer;

  logic cut_drop;
  assign cut_drop = (cut_state == CUT_RUNNING && &(cut_finished | cut_done) && cut_defaulted)
                    || (cut_state == CUT_READY && cut_defaulted)
                    || take_failed;

  // Load the stage registers straight from the takes, which are flops
  always_ff @(posedge clock) begin
    if (cut_take) cut_job <= waiting;
    if (class_take) class_job <= cut_job;
    if (cut_take) fetch_lower <= 1'b0;
    else if ((cut_state == CUT_WAIT_A || cut_state == CUT_WAIT_B) && store_valid) fetch_lower <= !fetch_lower;
  end

  // Capture every result of the running job. A result that comes after its
  // default is dropped by the state below.
  always_ff @(posedge clock) begin
    if (class_state == CLASS_RUNNING && classify_done) begin
      class_result <= classify_class;
      class_scores <= classify_scores;
      class_finish <= time_now;
    end
  end

  always_ff @(posedge clock) begin
    late_result <= 1'b0;
    if (reset) begin
      cut_state <= CUT_EMPTY;
      class_state <= CLASS_EMPTY;
      buffer_busy <= '0;
      next_buffer <= 1'b0;
      cut_defaulted <= 1'b0;
      class_defaulted <= 1'b0;
      cut_accepted <= '0;
      cut_finished <= '0;
      cut_abort_seen <= '0;
      cut_missing_seen <= '0;
      cut_buffer <= 1'b0;
      class_buffer <= 1'b0;
    end else begin
      // Collect the cutters' done pulses
      if (cut_state == CUT_OFFER || cut_state == CUT_RUNNING) begin
        cut_finished <= cut_finished | cut_done;
        cut_abort_seen <= cut_abort_seen | (cut_done & cut_aborted);
        cut_missing_seen <= cut_missing_seen | (cut_done & cut_line_missing);
      end

      case (cut_state)
        CUT_EMPTY: begin
          if (cut_take) begin
            cut_buffer <= next_buffer;
            buffer_busy[next_buffer] <= 1'b1;
            next_buffer <= !next_buffer;
            cut_defaulted <= 1'b0;
            cut_accepted <= '0;
            cut_finished <= '0;
            cut_abort_seen <= '0;
            cut_missing_seen <= '0;
            cut_state <= CUT_FETCH_A;
          end
        end
        CUT_FETCH_A: if (store_grant) cut_state <= CUT_WAIT_A;
        CUT_WAIT_A: begin
          if (store_valid) begin
            if (fetch_lower) begin
              cut_view[0].cx_q4 <= lower_record.cx_q4;
              cut_view[0].cy_q4 <= lower_record.cy_q4;
              cut_view[0].phi <= lower_record.phi;
            end else begin
              cut_view[0].first <= upper_record.first;
              cut_view[0].first_slot <= upper_record.first_slot;
              cut_view[0].height <= upper_record.height;
              cut_view[0].xmin <= upper_record.xmin;
              cut_view[0].xmax <= upper_record.xmax;
            end
            if (fetch_lower) cut_state <= CUT_FETCH_B;
            else cut_state <= CUT_FETCH_A;
          end
        end
        CUT_FETCH_B: if (store_grant) cut_state <= CUT_WAIT_B;
        CUT_WAIT_B: begin
          if (store_valid) begin
            if (fetch_lower) begin
              cut_view[1].cx_q4 <= lower_record.cx_q4;
              cut_view[1].cy_q4 <= lower_record.cy_q4;
              cut_view[1].phi <= lower_record.phi;
            end else begin
              cut_view[1].first <= upper_record.first;
              cut_view[1].first_slot <= upper_record.first_slot;
              cut_view[1].height <= upper_record.height;
              cut_view[1].xmin <= upper_record.xmin;
              cut_view[1].xmax <= upper_record.xmax;
            end
            if (fetch_lower) cut_state <= CUT_OFFER;
            else cut_state <= CUT_FETCH_B;
          end
        end
        CUT_OFFER: begin
          cut_accepted <= cut_accepted | (cut_valid & cut_ready);
          if (&(cut_accepted | (cut_valid & cut_ready))) cut_state <= CUT_RUNNING;
        end
        CUT_RUNNING: begin
          if (&(cut_finished | cut_done)) begin
            if (cut_defaulted) cut_state <= CUT_EMPTY;
            else if (|(cut_abort_seen | cut_missing_seen | (cut_done & (cut_aborted | cut_line_missing))))
              cut_state <= CUT_FAILED;
            else cut_state <= CUT_READY;
          end
        end
        CUT_FAILED: if (take_failed) cut_state <= CUT_EMPTY;
        CUT_READY: begin
          if (cut_defaulted) cut_state <= CUT_EMPTY;
          else if (class_take) cut_state <= CUT_EMPTY;
        end
        default: cut_state <= CUT_EMPTY;
      endcase

      if (take_overdue_cut) cut_defaulted <= 1'b1;
      if (cut_drop) buffer_busy[cut_buffer] <= 1'b0;

      case (class_state)
        CLASS_EMPTY: begin
          if (class_take) begin
            class_buffer <= cut_buffer;
            class_defaulted <= 1'b0;
            class_state <= CLASS_RUNNING;
          end
        end
        CLASS_RUNNING: begin
          if (classify_done) begin
            buffer_busy[class_buffer] <= 1'b0;
            if (class_defaulted || take_overdue_class) begin
              late_result <= 1'b1;
              class_state <= CLASS_EMPTY;
            end else begin
              class_state <= CLASS_DONE;
            end
          end
          if (take_overdue_class) class_defaulted <= 1'b1;
        end
        CLASS_DONE: if (take_classified) class_state <= CLASS_EMPTY;
        default: class_state <= CLASS_EMPTY;
      endcase
    end
  end

`ifndef SYNTHESIS
  // Every job must finish no later than its projected finish
  always_ff @(posedge clock) begin
    if (!reset && class_state == CLASS_RUNNING && classify_done && !class_defaulted)
      assert (!time_after(time_now, class_job.projection.finish))
        else $error("job %0d finished at %0d, after its projected finish %0d",
                    class_job.job.number, time_now, class_job.projection.finish);
  end
`endif

endmodule
