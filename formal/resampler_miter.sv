// Resampler miter

module resampler_miter
  import pfu_pkg::*;
#(
  parameter bit IS_B = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        start,
  input  logic [10:0] entry_count,
  input  logic [X_WIDTH-1:0] first_x,
  input  logic [11:0] max_gap,
  input  logic [10:0] max_slope,
  input  logic [10:0] other_index,
  input  logic        credit_ok,
  input  logic        pair_valid,
  input  logic [9:0]  pair_index,
  input  logic [31:0] pair_low_word,
  input  logic [31:0] pair_high_word,
  input  logic        correction_load,
  input  logic        correction_parity,
  input  logic [15:0] correction_x,
  input  logic [19:0] correction_z
);

  typedef struct packed {
    logic [10:0] grid_index;
    logic        running;
    logic        finished;
    logic        emitted;
    logic        fetch_valid;
    logic [9:0]  fetch_pair;
    logic [15:0] active_x;
    logic [19:0] active_z;
    logic        point_valid;
    logic [9:0]  point_index;
    logic [19:0] point_z;
    logic [11:0] point_slope;
    logic [3:0]  point_weight;
    logic        point_usable;
    logic [3:0]  point_age;
    logic        busy;
  } outputs_t;

  outputs_t reference;
  outputs_t changed;

  resampler_before #(
    .IS_B(IS_B)
  ) u_reference (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .start(start),
    .entry_count(entry_count),
    .first_x(first_x),
    .max_gap(max_gap),
    .max_slope(max_slope),
    .other_index(other_index),
    .credit_ok(credit_ok),
    .grid_index(reference.grid_index),
    .running(reference.running),
    .finished(reference.finished),
    .emitted(reference.emitted),
    .fetch_valid(reference.fetch_valid),
    .fetch_pair(reference.fetch_pair),
    .pair_valid(pair_valid),
    .pair_index(pair_index),
    .pair_low_word(pair_low_word),
    .pair_high_word(pair_high_word),
    .correction_load(correction_load),
    .correction_parity(correction_parity),
    .correction_x(correction_x),
    .correction_z(correction_z),
    .active_x(reference.active_x),
    .active_z(reference.active_z),
    .point_valid(reference.point_valid),
    .point_index(reference.point_index),
    .point_z(reference.point_z),
    .point_slope(reference.point_slope),
    .point_weight(reference.point_weight),
    .point_usable(reference.point_usable),
    .point_age(reference.point_age),
    .busy(reference.busy)
  );

  resampler #(
    .IS_B(IS_B)
  ) u_changed (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .start(start),
    .entry_count(entry_count),
    .first_x(first_x),
    .max_gap(max_gap),
    .max_slope(max_slope),
    .other_index(other_index),
    .credit_ok(credit_ok),
    .grid_index(changed.grid_index),
    .running(changed.running),
    .finished(changed.finished),
    .emitted(changed.emitted),
    .fetch_valid(changed.fetch_valid),
    .fetch_pair(changed.fetch_pair),
    .pair_valid(pair_valid),
    .pair_index(pair_index),
    .pair_low_word(pair_low_word),
    .pair_high_word(pair_high_word),
    .correction_load(correction_load),
    .correction_parity(correction_parity),
    .correction_x(correction_x),
    .correction_z(correction_z),
    .active_x(changed.active_x),
    .active_z(changed.active_z),
    .point_valid(changed.point_valid),
    .point_index(changed.point_index),
    .point_z(changed.point_z),
    .point_slope(changed.point_slope),
    .point_weight(changed.point_weight),
    .point_usable(changed.point_usable),
    .point_age(changed.point_age),
    .busy(changed.busy)
  );

  // Start in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      start_in_reset: assume (rst);
    end
  end

  // Answer each read three edges later
  // The point buffer registers the read, the memories register their words
  // and the buffer registers the pair. A reset at any of the three edges
  // drops the read. The words themselves are left free.
  logic [2:0] flight_valid;
  logic [9:0] flight_pair [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 3'd0;
    end else begin
      flight_valid <= {flight_valid[1:0], reference.fetch_valid};
    end
    flight_pair[0] <= reference.fetch_pair;
    flight_pair[1] <= flight_pair[0];
    flight_pair[2] <= flight_pair[1];
  end

  always_comb begin
    if (flight_valid[2]) begin
      read_latency: assume (pair_valid && pair_index == flight_pair[2]);
    end
  end

  // Compare every output in every cycle
  always_comb begin
    same_grid_index: assert (reference.grid_index == changed.grid_index);
    same_running: assert (reference.running == changed.running);
    same_finished: assert (reference.finished == changed.finished);
    same_emitted: assert (reference.emitted == changed.emitted);
    same_fetch_valid: assert (reference.fetch_valid == changed.fetch_valid);
    same_fetch_pair: assert (reference.fetch_pair == changed.fetch_pair);
    same_active_x: assert (reference.active_x == changed.active_x);
    same_active_z: assert (reference.active_z == changed.active_z);
    same_point_valid: assert (reference.point_valid == changed.point_valid);
    same_point_index: assert (reference.point_index == changed.point_index);
    same_point_z: assert (reference.point_z == changed.point_z);
    same_point_slope: assert (reference.point_slope == changed.point_slope);
    same_point_weight: assert (reference.point_weight == changed.point_weight);
    same_point_usable: assert (reference.point_usable == changed.point_usable);
    same_point_age: assert (reference.point_age == changed.point_age);
    same_busy: assert (reference.busy == changed.busy);
  end

  // Reach the rebuilt pairs
  // ADVANCE is encoded as 5 in the resampler's action.
  always_comb begin
    queue_full: cover (u_changed.stored_count == 2'd3);
    advance_from_queue: cover (u_changed.action == 3'd5 && u_changed.stored_count == 2'd2);
    queued_pair_refreshed: cover (u_changed.stored_refreshed[1]);
  end

  // Hold the shared registers equal
  // These invariants make the comparison provable by 1-induction.
  always_comb begin
    settings_equal: assert (u_reference.max_gap_copy == u_changed.max_gap_copy
        && u_reference.max_slope_copy == u_changed.max_slope_copy
        && u_reference.paired == u_changed.paired
        && u_reference.last_pair == u_changed.last_pair);
    step_equal: assert (u_reference.grid_index == u_changed.grid_index
        && u_reference.next_pair == u_changed.next_pair
        && u_reference.outstanding == u_changed.outstanding
        && u_reference.refetch_flag == u_changed.refetch_flag
        && u_reference.running_x == u_changed.running_x);
    current_equal: assert (u_reference.current == u_changed.current
        && u_reference.current_valid == u_changed.current_valid
        && u_reference.current_age == u_changed.current_age
        && u_reference.stored_count == u_changed.stored_count);
    tracking_equal: assert (u_reference.request_valid == u_changed.request_valid
        && u_reference.sample_valid == u_changed.sample_valid
        && u_reference.tail_valid == u_changed.tail_valid
        && u_reference.reread_requested == u_changed.reread_requested
        && u_reference.reread_sampled == u_changed.reread_sampled
        && u_reference.reread_arrived == u_changed.reread_arrived);
    correction_equal: assert (u_reference.pending_loaded == u_changed.pending_loaded
        && u_reference.pending_x == u_changed.pending_x
        && u_reference.pending_z == u_changed.pending_z
        && u_reference.active_x == u_changed.active_x
        && u_reference.active_z == u_changed.active_z);
    selected_equal: assert (u_reference.selected_valid == u_changed.selected_valid
        && u_reference.selected_index == u_changed.selected_index
        && u_reference.selected_gap == u_changed.selected_gap
        && u_reference.selected_z_low == u_changed.selected_z_low
        && u_reference.selected_z_high == u_changed.selected_z_high
        && u_reference.selected_confidence_low == u_changed.selected_confidence_low
        && u_reference.selected_confidence_high == u_changed.selected_confidence_high
        && u_reference.selected_mark == u_changed.selected_mark
        && u_reference.selected_offset == u_changed.selected_offset
        && u_reference.selected_before == u_changed.selected_before
        && u_reference.selected_in_range == u_changed.selected_in_range
        && u_reference.selected_age == u_changed.selected_age);
    inverse_equal: assert (u_reference.inverse_valid == u_changed.inverse_valid
        && u_reference.inverse_index == u_changed.inverse_index
        && u_reference.inverse_exponent == u_changed.inverse_exponent
        && u_reference.inverse == u_changed.inverse
        && u_reference.inverse_measured == u_changed.inverse_measured
        && u_reference.inverse_occluded == u_changed.inverse_occluded
        && u_reference.inverse_weight == u_changed.inverse_weight
        && u_reference.inverse_z_low == u_changed.inverse_z_low
        && u_reference.inverse_delta == u_changed.inverse_delta
        && u_reference.inverse_offset == u_changed.inverse_offset
        && u_reference.inverse_before == u_changed.inverse_before
        && u_reference.inverse_age == u_changed.inverse_age);
    fraction_equal: assert (u_reference.fraction_valid == u_changed.fraction_valid
        && u_reference.fraction_index == u_changed.fraction_index
        && u_reference.fraction == u_changed.fraction
        && u_reference.fraction_slope == u_changed.fraction_slope
        && u_reference.fraction_base == u_changed.fraction_base
        && u_reference.fraction_delta == u_changed.fraction_delta
        && u_reference.fraction_measured == u_changed.fraction_measured
        && u_reference.fraction_occluded == u_changed.fraction_occluded
        && u_reference.fraction_weight == u_changed.fraction_weight
        && u_reference.fraction_age == u_changed.fraction_age);
    point_equal: assert (u_reference.point_valid == u_changed.point_valid
        && u_reference.point_index == u_changed.point_index
        && u_reference.point_z == u_changed.point_z
        && u_reference.point_slope == u_changed.point_slope
        && u_reference.point_usable == u_changed.point_usable
        && u_reference.point_weight == u_changed.point_weight
        && u_reference.point_age == u_changed.point_age);
  end

  if (IS_B) begin : g_corrected_equal
    always_comb begin
      base_equal: assert (u_reference.g_corrected_base.selected_correction == u_changed.g_corrected_base.selected_correction
          && u_reference.g_corrected_base.inverse_correction == u_changed.g_corrected_base.inverse_correction);
    end
  end else begin : g_plain_equal
    always_comb begin
      base_equal: assert (u_reference.g_plain_base.fraction_z_low == u_changed.g_plain_base.fraction_z_low);
    end
  end

  // Hold each queued pair equal to its rebuilt copy
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic signed [X_WIDTH-1:0] x_ahead;

    if (slot == 0) begin : g_behind_current
      assign x_ahead = u_reference.current.x_high;
    end else begin : g_behind_slot
      assign x_ahead = u_reference.stored[slot-1].x_high;
    end

    always_comb begin
      if (2'(slot) < u_reference.stored_count) begin
        entry_equal: assert (u_reference.stored[slot].last == u_changed.stored[slot].last
            && u_reference.stored[slot].x_high == u_changed.stored[slot].x_high
            && u_reference.stored[slot].gap == u_changed.stored[slot].gap
            && u_reference.stored[slot].z_low == u_changed.stored[slot].z_low
            && u_reference.stored[slot].z_high == u_changed.stored[slot].z_high
            && u_reference.stored[slot].confidence_low == u_changed.stored[slot].confidence_low
            && u_reference.stored[slot].confidence_high == u_changed.stored[slot].confidence_high
            && u_reference.stored[slot].mark == u_changed.stored[slot].mark
            && u_reference.stored_age[slot] == u_changed.stored_age[slot]);
        entry_index: assert (u_reference.stored[slot].index == u_reference.current.index + 10'(slot + 1));
        entry_x_low: assert (u_reference.stored[slot].x_low == x_ahead);
      end
    end
  end

  // Hold the fetch order of the reference
  // Pairs are fetched in index order, queued only behind a valid current pair
  // and summed into the running X as they arrive.
  logic [2:0]                in_flight;
  logic signed [X_WIDTH-1:0] x_last;

  always_comb begin
    in_flight = 3'(u_reference.request_valid) + 3'(u_reference.sample_valid) + 3'(u_reference.tail_valid);
    queue_behind_current: assert (u_reference.stored_count == 2'd0 || u_reference.current_valid);
    idle_without_pair: assert (u_reference.current_valid || u_reference.running || in_flight == 3'd0);
    unpaired_idle: assert (u_reference.paired || (!u_reference.current_valid && in_flight == 3'd0));
    refetch_with_pair: assert (!u_reference.refetch_flag || u_reference.current_valid);
    outstanding_count: assert (3'(u_reference.outstanding) == 3'(u_reference.stored_count) + in_flight);
    request_order: assert (!u_reference.request_valid
        || (flight_valid[0] && flight_pair[0] == u_reference.next_pair - 10'd1));
    sample_order: assert (!u_reference.sample_valid
        || (flight_valid[1] && flight_pair[1] == u_reference.next_pair - 10'd1 - 10'(u_reference.request_valid)));
    tail_order: assert (!u_reference.tail_valid
        || (flight_valid[2] && flight_pair[2] == u_reference.next_pair - 10'd1 - 10'(u_reference.request_valid)
            - 10'(u_reference.sample_valid)));
    held_order: assert (!u_reference.current_valid
        || u_reference.next_pair == u_reference.current.index + 10'd1 + 10'(u_reference.stored_count) + 10'(in_flight));
    x_last = u_reference.current.x_high;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (2'(slot) < u_reference.stored_count) begin
        x_last = u_reference.stored[slot].x_high;
      end
    end
    running_x_order: assert (!u_reference.current_valid || u_reference.running_x == x_last);
    request_apart: assert (!(u_reference.request_valid && u_reference.reread_requested));
    sample_apart: assert (!(u_reference.sample_valid && u_reference.reread_sampled));
    arrival_apart: assert (!(u_reference.tail_valid && u_reference.reread_arrived));
  end

endmodule
