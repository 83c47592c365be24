// Classifier pass sequencer

module classifier_sequencer
  import classifier_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        start,

  output issue_t      issue,

  output logic        fetch_valid,
  output logic [10:0] fetch_address,
  output logic        fetch_capture,

  output logic        bias_load,
  output logic [6:0]  bias_address
);

  // Current period
  logic active;
  logic lead;
  layer_t layer;
  logic [1:0] group;
  logic [5:0] step;
  logic last_pass;
  logic [1:0] channel_group;
  offset_t row_first, column_first, row_second, column_second;
  logic [9:0] count;
  logic [9:0] remaining;
  logic last_cycle;
  logic [9:0] pixel_last;
  logic pixels;

  // Next pass, whose weights are fetched in the last eight cycles
  logic next_exists;
  layer_t next_layer;
  logic [1:0] next_group;
  logic [5:0] next_step;
  logic [7:0] next_weight_pass;

  // Find the pass after next, one cycle after the next pass changes; a
  // period lasts at least eight cycles, so the result is ready at its end
  logic after_exists;
  layer_t after_layer;
  logic [1:0] after_group;
  logic [5:0] after_step;
  logic next_last_pass;
  logic next_layer_end;

  always_ff @(posedge clock) begin
    next_last_pass <= next_step == last_step(next_layer);
    next_layer_end <= next_step == last_step(next_layer) && next_group == last_group(next_layer);
    after_exists <= 1'b1;
    after_layer <= next_layer;
    after_group <= next_group;
    after_step <= next_step + 6'd1;
    if (next_step == last_step(next_layer)) begin
      after_step <= '0;
      after_group <= next_group + 2'd1;
      if (next_group == last_group(next_layer)) begin
        after_group <= '0;
        after_layer <= next_layer + 3'd1;
        after_exists <= next_layer != 3'(LAYER_DENSE);
      end
    end
  end

  // Step through the periods; remaining counts down to the period's last cycle
  logic [3:0] next_tap;

  assign next_tap = first_tap(next_layer, next_step);

  // Look up the next pass's first taps and pixel count the same way, a cycle
  // after the next pass changes
  offset_t next_row_first, next_column_first, next_row_second, next_column_second;
  logic [9:0] next_pixel_last;

  always_ff @(posedge clock) begin
    next_row_first <= tap_row(next_tap);
    next_column_first <= tap_column(next_tap);
    next_row_second <= tap_row(next_tap + 4'd1);
    next_column_second <= tap_column(next_tap + 4'd1);
    next_pixel_last <= last_pixel(next_layer);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
    end else if (start && !active) begin
      active <= 1'b1;
      lead <= 1'b1;
      pixels <= 1'b0;
      count <= '0;
      remaining <= 10'd7;
      last_cycle <= 1'b0;
      next_exists <= 1'b1;
      next_layer <= '0;
      next_group <= '0;
      next_step <= '0;
      next_weight_pass <= '0;
    end else if (active) begin
      count <= count + 10'd1;
      remaining <= remaining - 10'd1;
      last_cycle <= remaining == 10'd1;
      if (count == pixel_last) pixels <= 1'b0;
      if (last_cycle && !next_exists) begin
        active <= 1'b0;
      end else if (last_cycle) begin
        count <= '0;
        remaining <= period_cycle(next_layer, next_layer_end, 0);
        lead <= 1'b0;
        pixels <= 1'b1;
        layer <= next_layer;
        group <= next_group;
        step <= next_step;
        last_pass <= next_last_pass;
        channel_group <= next_layer == 3'd2 ? {1'b0, next_step[0]} : next_step[1:0];
        row_first <= next_row_first;
        column_first <= next_column_first;
        row_second <= next_row_second;
        column_second <= next_column_second;
        pixel_last <= next_pixel_last;
        next_exists <= after_exists;
        next_layer <= after_layer;
        next_group <= after_group;
        next_step <= after_step;
        // The two conv1 strips share their weights
        next_weight_pass <= (after_layer == '0 && after_step == '0) ? 8'd0 : next_weight_pass + 8'd1;
      end
    end
  end

  // Issue pixels, weight fetches and bias loads
  always_ff @(posedge clock) begin
    if (reset) begin
      issue.valid <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_capture <= 1'b0;
      bias_load <= 1'b0;
    end else begin
      issue.valid <= active && pixels;
      fetch_valid <= active && next_exists && remaining[9:3] == '0;
      fetch_capture <= active && next_exists && last_cycle;
      bias_load <= active && pixels && count == '0 && step == '0;
    end
    issue.first_pixel <= count == '0;
    issue.first_pass <= step == '0;
    issue.last_pass <= last_pass;
    issue.layer <= layer;
    issue.group <= group;
    issue.step <= step;
    issue.channel_group <= channel_group;
    issue.row_first <= row_first;
    issue.column_first <= column_first;
    issue.row_second <= row_second;
    issue.column_second <= column_second;
    issue.pixel <= count[8:0];
    fetch_address <= {next_weight_pass, remaining[2:0]};
    bias_address <= bias_base(layer) + (layer == '0 ? 7'd0 : {2'b00, group, 3'b000});
  end

endmodule
