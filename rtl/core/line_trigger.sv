// Line trigger and time base

module line_trigger
  import sorter_pkg::*;
#(
  parameter int MIN_PERIOD = 4608
) (
  input  logic clock,
  input  logic power_on_reset,

  input  logic [31:0] period_setting,
  input  logic [15:0] width_setting,
  input  logic enable,

  output logic exsync,
  output logic trigger,
  output line_position_t position,
  output logic [31:0] time_now,
  output logic [31:0] trigger_time
);

  // Clamp the period to the camera readout limit and register its last phase
  // A new setting therefore takes effect one cycle after its register write.
  logic [31:0] last_phase;
  logic [31:0] phase;

  always_ff @(posedge clock or posedge power_on_reset) begin
    if (power_on_reset)
      last_phase <= 32'(MIN_PERIOD - 1);
    else
      last_phase <= (period_setting < 32'(MIN_PERIOD)) ? 32'(MIN_PERIOD - 1) : period_setting - 1'b1;
  end

  always_ff @(posedge clock or posedge power_on_reset) begin
    if (power_on_reset) begin
      time_now <= '0;
      phase <= '0;
      trigger <= 1'b0;
      exsync <= 1'b0;
      position <= '0;
      trigger_time <= '0;
    end else begin
      time_now <= time_now + 1'b1;
      trigger <= 1'b0;

      if (!enable) begin
        phase <= '0;
        exsync <= 1'b0;
      end else if (phase >= last_phase) begin
        phase <= '0;
        trigger <= 1'b1;
        exsync <= 1'b1;
        trigger_time <= time_now + 1'b1;
        position.line <= position.line + 1'b1;
        position.slot <= (position.slot == slot_t'(RING_SLOTS - 1)) ? '0 : position.slot + 1'b1;
      end else begin
        phase <= phase + 1'b1;
        if (phase + 1'b1 >= 32'(width_setting))
          exsync <= 1'b0;
      end
    end
  end

endmodule
