// Decision router to the valve links and the result queue

module result_router
  import sorter_pkg::*;
  import pairing_pkg::*;
(
  input  logic              clock,
  input  logic              reset,
  input  logic [31:0]       time_now,

  input  logic [7:0][7:0]   valve_table_setting,
  input  logic [7:0]        default_action_setting,

  input  logic              classified_valid,
  output logic              classified_ready,
  input  decision_t         classified,

  input  logic              default_valid,
  output logic              default_ready,
  input  decision_t         default_decision,

  input  logic [1:0]        link_classified_space,
  input  logic [1:0]        link_default_space,
  output logic [1:0]        link_write,
  output logic              link_default,
  output logic [31:0]       link_word,

  input  logic              result_space,
  output logic              result_write,
  output result_entry_t     result_entry,

  output logic              count_valid,
  output logic [3:0]        count_cause
);

  localparam int COMMAND_WORDS = 4;
  localparam int RESULT_ENTRIES = 24;
  localparam int STEPS = COMMAND_WORDS + RESULT_ENTRIES;

  // Keep local copies of the actions, which sit far away
  logic [7:0][7:0] valve_table;
  logic [7:0] default_action;

  always_ff @(posedge clock) begin
    valve_table <= valve_table_setting;
    default_action <= default_action_setting;
  end

  // Take a decision, wait until every queue it feeds has room, then look up
  // the action and stamp the decision
  typedef enum logic [1:0] {
    ROUTE_IDLE,
    ROUTE_SPACE,
    ROUTE_ACTION,
    ROUTE_EMIT
  } route_state_t;

  route_state_t state;
  decision_t current;
  logic current_default;
  logic [1:0] current_mask;
  logic [7:0] action;
  logic [31:0] decided;
  logic [4:0] index;
  logic [7:0] position;
  logic [1:0] link_space;
  logic route_ok;

  assign classified_ready = !reset && state == ROUTE_IDLE;
  assign default_ready = !reset && state == ROUTE_IDLE && !classified_valid;
  assign link_space = current_default ? link_default_space : link_classified_space;
  assign current_mask = half_mask(current.job.xmin, current.job.xmax);

  // Judge the room a cycle before acting on it. Only this router writes the
  // queues, so room seen once stays.
  always_ff @(posedge clock)
    route_ok <= !reset && state == ROUTE_SPACE && result_space && (current_mask & ~link_space) == 2'b00;

  always_ff @(posedge clock) begin
    count_valid <= 1'b0;
    if (reset) begin
      state <= ROUTE_IDLE;
      index <= '0;
      position <= 8'd1;
    end else begin
      case (state)
        ROUTE_IDLE: begin
          current <= classified_valid ? classified : default_decision;
          current_default <= !classified_valid;
          if (classified_valid || default_valid) state <= ROUTE_SPACE;
        end
        ROUTE_SPACE: if (route_ok) state <= ROUTE_ACTION;
        ROUTE_ACTION: begin
          action <= (current.class_code == NO_CLASS) ? default_action : valve_table[current.class_code[2:0]];
          decided <= time_now;
          count_valid <= 1'b1;
          count_cause <= current.cause;
          index <= '0;
          position <= 8'd1;
          state <= ROUTE_EMIT;
        end
        ROUTE_EMIT: begin
          index <= index + 1'b1;
          position <= {position[6:0], position[7]};
          if (index == 5'(STEPS - 1)) state <= ROUTE_IDLE;
        end
        default: state <= ROUTE_IDLE;
      endcase
    end
  end

  // Order command words before result entries
  function automatic result_entry_t step_entry(decision_t decision, logic [1:0] mask, logic [7:0] chosen_action,
                                               logic [31:0] decided_time, logic [4:0] step);
    result_entry_t value;
    value.kind = RESULT_DATA;
    case (step)
      5'd0: value.data = {6'd0, mask, chosen_action, decision.job.number[15:0]};
      5'd1: value.data = {5'd0, decision.job.xmax, 5'd0, decision.job.xmin};
      5'd2: value.data = {decision.job.last[7:0], decision.job.first};
      5'd3: value.data = {16'd0, decision.job.last[23:8]};
      5'd4: value.data = {8'd0, 8'h01, 16'(RESULT_WORDS)};
      5'd5: value.data = decision.job.number;
      5'd6: value.data = {4'd0, decision.job.flags, decision.job.has_b, decision.job.has_a, mask,
                          chosen_action, decision.class_code, decision.cause};
      5'd7: value.data = {8'd0, decision.job.step};
      5'd8: value.data = {8'd0, decision.job.first};
      5'd9: value.data = {8'd0, decision.job.last};
      5'd10: value.data = {5'd0, decision.job.xmax, 5'd0, decision.job.xmin};
      5'd11: value.data = decision.projection.deadline;
      5'd12: value.data = decision.projection.cut_start;
      5'd13: value.data = decision.projection.finish;
      5'd14: value.data = decision.actual_finish;
      5'd15: value.data = decided_time;
      5'd16: value.data = decision.scores[0];
      5'd17: value.data = decision.scores[1];
      5'd18: value.data = decision.scores[2];
      5'd19: value.data = decision.scores[3];
      5'd20: value.data = decision.scores[4];
      5'd21: value.data = decision.scores[5];
      5'd22: value.data = decision.scores[6];
      5'd23: value.data = decision.scores[7];
      5'd24: value.data = {8'd0, decision.job.last_a};
      5'd25: begin
        value.kind = RESULT_RECORD;
        value.data = {22'd0, decision.job.has_a, decision.job.handle_a};
      end
      5'd26: value.data = {8'd0, decision.job.last_b};
      default: begin
        value.kind = RESULT_RECORD_LAST;
        value.data = {22'd0, decision.job.has_b, decision.job.handle_b};
      end
    endcase
    return value;
  endfunction

  // Select the word in two stages, within groups of eight by a one-hot
  // position, then the group
  result_entry_t [3:0] group_entry;
  logic [1:0] group;
  logic group_valid;
  logic group_command;

  result_entry_t [3:0] group_next;

  always_comb begin
    for (int index_group = 0; index_group < 4; index_group++) begin
      group_next[index_group] = '0;
      for (int place = 0; place < 8; place++)
        if (index_group * 8 + place < STEPS)
          group_next[index_group] = group_next[index_group]
                                    | (step_entry(current, current_mask, action, decided, 5'(index_group * 8 + place))
                                       & {$bits(result_entry_t){position[place]}});
    end
  end

  always_ff @(posedge clock) begin
    group_entry <= group_next;
    group <= index[4:3];
    group_valid <= !reset && state == ROUTE_EMIT;
    group_command <= index < 5'(COMMAND_WORDS);
  end

  always_ff @(posedge clock) begin
    link_write <= '0;
    result_write <= 1'b0;
    if (!reset && group_valid) begin
      if (group_command) begin
        link_write <= current_mask;
        link_default <= current_default;
        link_word <= group_entry[group].data;
      end else begin
        result_write <= 1'b1;
        result_entry <= group_entry[group];
      end
    end
  end

endmodule
