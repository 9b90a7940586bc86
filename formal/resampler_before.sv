// Resampler as it was before the queue change of commit 99ae62b, kept as the proof's reference

module resampler_before
  import pfu_pkg::*;
#(
  parameter bit IS_B = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // Profile start and settings
  input  logic        start,
  input  logic [10:0] entry_count,
  input  logic [X_WIDTH-1:0] first_x,
  input  logic [11:0] max_gap,
  input  logic [10:0] max_slope,

  // Step state
  input  logic [10:0] other_index,
  input  logic        credit_ok,
  output logic [10:0] grid_index,
  output logic        running,
  output logic        finished,
  output logic        emitted,

  // Pair fetch and re-read
  output logic        fetch_valid,
  output logic [9:0]  fetch_pair,
  input  logic        pair_valid,
  input  logic [9:0]  pair_index,
  input  logic [31:0] pair_low_word,
  input  logic [31:0] pair_high_word,

  // Correction hand-over
  input  logic        correction_load,
  input  logic        correction_parity,
  input  logic [15:0] correction_x,
  input  logic [19:0] correction_z,
  output logic [15:0] active_x,
  output logic [19:0] active_z,

  // Resampled point
  output logic        point_valid,
  output logic [9:0]  point_index,
  output logic [19:0] point_z,
  output logic [11:0] point_slope,
  output logic [3:0]  point_weight,
  output logic        point_usable,
  output logic [3:0]  point_age,

  output logic        busy
);

  typedef struct packed {
    logic [9:0]                 index;
    logic                       last;
    logic signed [X_WIDTH-1:0]  x_low;
    logic signed [X_WIDTH-1:0]  x_high;
    logic [10:0]                gap;
    logic [15:0]                z_low;
    logic [15:0]                z_high;
    logic [3:0]                 confidence_low;
    logic [3:0]                 confidence_high;
    logic                       mark;
  } pair_t;

  typedef enum logic [2:0] {
    IDLE,
    REFETCH,
    LOAD,
    WAIT,
    EMIT,
    ADVANCE,
    SKIP,
    STOP
  } action_t;

  function automatic logic [3:0] leading_one(input logic [10:0] value);
    leading_one = 4'd0;
    for (int position = 1; position < 11; position++) begin
      if (value[position]) begin
        leading_one = 4'(position);
      end
    end
  endfunction

  function automatic logic [3:0] older(input logic [3:0] age);
    older = (age == 4'd15) ? age : age + 4'd1;
  endfunction

  // Settings and bank copies
  logic [11:0] max_gap_copy;
  logic [10:0] max_slope_copy;
  logic        paired;
  logic [9:0]  last_pair;

  always_ff @(posedge clk) begin
    if (start) begin
      max_gap_copy <= max_gap;
      max_slope_copy <= max_slope;
      paired <= entry_count > 11'd1;
      last_pair <= 10'(entry_count - 11'd2);
    end
  end

  // Step state
  logic [9:0]  next_pair;
  logic [1:0]  outstanding;
  logic        refetch_flag;
  pair_t       current;
  logic        current_valid;
  logic [3:0]  current_age;
  pair_t       stored [QUEUE_DEPTH];
  logic [3:0]  stored_age [QUEUE_DEPTH];
  logic [1:0]  stored_count;

  logic signed [X_WIDTH-1:0] running_x;

  // Fetch and re-read tracking beside the buffer's read registers
  logic        request_valid;
  logic        sample_valid;
  logic        tail_valid;
  logic        reread_requested;
  logic        reread_sampled;
  logic        reread_arrived;

  // Correction of the current window
  logic [1:0]  pending_loaded;
  logic [15:0] pending_x [2];
  logic [19:0] pending_z [2];

  assign running = !grid_index[10];

  // Form X of the pair in the buffer's read register, the queue's tail
  // A filler entry has confidence 0 and keeps its longer rise in bits 20:0.
  // Both sums are formed and the confidence picks one, which keeps the
  // selection out of the adder's path from the memory's read register.
  pair_t                     tail;
  logic                      filler_high;
  logic [X_WIDTH-1:0]        rise_high;
  logic signed [X_WIDTH-1:0] point_x_high;
  logic signed [X_WIDTH-1:0] filler_x_high;

  always_comb begin
    filler_high = pair_high_word[31:28] == 4'd0;
    rise_high = filler_high ? pair_high_word[X_WIDTH-1:0] : X_WIDTH'(pair_high_word[26:16]);
    point_x_high = running_x + X_WIDTH'(pair_high_word[26:16]);
    filler_x_high = running_x + pair_high_word[X_WIDTH-1:0];
    tail.index = pair_index;
    tail.last = pair_index == last_pair;
    tail.x_low = running_x;
    tail.x_high = filler_high ? filler_x_high : point_x_high;
    tail.gap = pair_high_word[26:16];
    tail.z_low = pair_low_word[15:0];
    tail.z_high = pair_high_word[15:0];
    tail.confidence_low = pair_low_word[31:28];
    tail.confidence_high = pair_high_word[31:28];
    tail.mark = pair_high_word[27];
  end

  // Queue head
  pair_t      head;
  logic [3:0] head_age;
  logic       head_valid;

  always_comb begin
    head_valid = (stored_count != 2'd0) || tail_valid;
    if (stored_count != 2'd0) begin
      head = stored[0];
      head_age = stored_age[0];
    end else begin
      head = tail;
      head_age = 4'd1;
    end
  end

  // Bracket step, decided from registers alone
  action_t                   action;
  logic                      window_start;
  logic                      window_parity;
  logic                      correction_ready;
  logic                      lead_ok;
  logic                      emit_allowed;
  logic signed [15:0]        step_x;
  logic signed [19:0]        step_z;
  logic signed [X_WIDTH-1:0] target;
  logic                      below_current;
  logic                      below_head;
  logic signed [X_WIDTH:0]   offset_current;
  logic signed [X_WIDTH:0]   offset_head;
  logic                      emit_now;
  logic                      pop;
  logic                      backpressure;

  always_comb begin
    window_start = IS_B && (grid_index[3:0] == 4'd0);
    window_parity = grid_index[4];
    correction_ready = !window_start || pending_loaded[window_parity];
    if (window_start) begin
      step_x = signed'(pending_x[window_parity]);
      step_z = signed'(pending_z[window_parity]);
    end else begin
      step_x = signed'(active_x);
      step_z = signed'(active_z);
    end
    target = signed'({6'd0, grid_index[9:0], 5'd0}) + X_WIDTH'(step_x);

    below_current = target < current.x_high;
    below_head = target < head.x_high;
    offset_current = (X_WIDTH+1)'(target) - (X_WIDTH+1)'(current.x_low);
    offset_head = (X_WIDTH+1)'(target) - (X_WIDTH+1)'(head.x_low);

    lead_ok = {1'b0, grid_index} < {1'b0, other_index} + 12'd2;
    emit_allowed = lead_ok && credit_ok && correction_ready;

    // Choose the action
    // A bank without a pair emits every point as invalid, as from a current pair.
    action = IDLE;
    backpressure = 1'b0;
    if (running) begin
      if (refetch_flag && credit_ok) begin
        action = REFETCH;
      end else if (!paired) begin
        action = emit_allowed ? EMIT : STOP;
        backpressure = !credit_ok;
      end else if (!current_valid) begin
        action = head_valid ? LOAD : WAIT;
      end else if (below_current || current.last) begin
        action = emit_allowed ? EMIT : STOP;
        backpressure = !credit_ok;
      end else if (!head_valid) begin
        action = WAIT;
      end else if (below_head || head.last) begin
        action = emit_allowed ? ADVANCE : STOP;
        backpressure = !credit_ok;
      end else begin
        action = correction_ready ? SKIP : STOP;
      end
    end

    emit_now = (action == EMIT) || (action == ADVANCE);
    pop = (action == LOAD) || (action == ADVANCE) || (action == SKIP);
  end

  assign emitted = emit_now;
  assign finished = emit_now && (grid_index == 11'd1023);

  // Pace the fetches
  logic fetch;

  always_comb begin
    fetch = running && paired && (action != REFETCH) && (next_pair <= last_pair) && ((outstanding != 2'd3) || pop);
  end

  // Find the pair due for the window's last point
  // The target of point i | 15 is tested against the current pair, then the
  // queue in order. When none is due, the pair after the last one held is,
  // if it is still on its way from the memories.
  logic signed [X_WIDTH-1:0] window_end_target;
  logic                      held;
  logic [9:0]                last_held;
  logic                      due_found;
  logic [9:0]                due_pair;
  logic                      reread;

  always_comb begin
    window_end_target = signed'({6'd0, grid_index[9:4], 4'hF, 5'd0}) + X_WIDTH'(signed'(active_x));
    due_found = 1'b0;
    due_pair = current.index;
    held = current_valid;
    last_held = current.index;
    if (current_valid && ((window_end_target < current.x_high) || current.last)) begin
      due_found = 1'b1;
    end
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (2'(slot) < stored_count) begin
        held = 1'b1;
        last_held = stored[slot].index;
        if (!due_found && ((window_end_target < stored[slot].x_high) || stored[slot].last)) begin
          due_found = 1'b1;
          due_pair = stored[slot].index;
        end
      end
    end
    if (tail_valid) begin
      held = 1'b1;
      last_held = tail.index;
      if (!due_found && ((window_end_target < tail.x_high) || tail.last)) begin
        due_found = 1'b1;
        due_pair = tail.index;
      end
    end
    if (!due_found && held && (last_held + 10'd1 != next_pair)) begin
      due_found = 1'b1;
      due_pair = last_held + 10'd1;
    end
  end

  // Re-read it in a cycle without a fetch, from position 8 of the window
  always_comb begin
    reread = running && paired && !fetch && (action != REFETCH) && grid_index[3] && due_found;
    fetch_valid = fetch || reread;
    fetch_pair = fetch ? next_pair : due_pair;
  end

  // Keep the pairs that the step has not taken
  logic [1:0] kept;
  logic       keep_tail;
  logic       shift;

  always_comb begin
    if (stored_count != 2'd0) begin
      kept = stored_count - 2'(pop);
    end else begin
      kept = 2'd0;
    end
    keep_tail = tail_valid && !(pop && (stored_count == 2'd0));
    shift = pop && (stored_count != 2'd0);
  end

  pair_t      next_stored [QUEUE_DEPTH];
  logic [3:0] next_stored_age [QUEUE_DEPTH];
  pair_t      next_current;
  logic [3:0] next_current_age;

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      next_stored[slot] = stored[slot];
      next_stored_age[slot] = older(stored_age[slot]);
      if (keep_tail && (kept == 2'(slot))) begin
        next_stored[slot] = tail;
        next_stored_age[slot] = older(4'd1);
      end else if (shift && (slot < QUEUE_DEPTH - 1)) begin
        next_stored[slot] = stored[slot+1];
        next_stored_age[slot] = older(stored_age[slot+1]);
      end
    end
    if (pop) begin
      next_current = head;
      next_current_age = older(head_age);
    end else begin
      next_current = current;
      next_current_age = older(current_age);
    end
  end

  // Refresh the slot that holds the re-read pair after this cycle's step
  // The refreshed pair ages as if it had been stored from the tail now. The
  // indices are compared before the step's choice, which comes late.
  logic [QUEUE_DEPTH-1:0] stored_matches;
  logic                   current_matches;
  logic                   head_matches;
  logic                   current_refreshed;
  logic [QUEUE_DEPTH-1:0] stored_refreshed;

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      stored_matches[slot] = stored[slot].index == pair_index;
    end
    current_matches = current.index == pair_index;
    head_matches = stored_matches[0];
    current_refreshed = reread_arrived && (pop ? head_matches : current_matches);
    for (int slot = 0; slot < QUEUE_DEPTH - 1; slot++) begin
      stored_refreshed[slot] = reread_arrived && (shift ? stored_matches[slot+1] : stored_matches[slot]);
    end
    stored_refreshed[QUEUE_DEPTH-1] = reread_arrived && stored_matches[QUEUE_DEPTH-1];
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      stored[slot] <= next_stored[slot];
      stored_age[slot] <= next_stored_age[slot];
      if (stored_refreshed[slot]) begin
        stored[slot].z_low <= tail.z_low;
        stored[slot].z_high <= tail.z_high;
        stored[slot].confidence_low <= tail.confidence_low;
        stored[slot].confidence_high <= tail.confidence_high;
        stored[slot].mark <= tail.mark;
        stored_age[slot] <= older(4'd1);
      end
    end
    current <= next_current;
    current_age <= next_current_age;
    if (current_refreshed) begin
      current.z_low <= tail.z_low;
      current.z_high <= tail.z_high;
      current.confidence_low <= tail.confidence_low;
      current.confidence_high <= tail.confidence_high;
      current.mark <= tail.mark;
      current_age <= older(4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_index <= 11'd1024;
      next_pair <= 10'd0;
      outstanding <= 2'd0;
      refetch_flag <= 1'b0;
      current_valid <= 1'b0;
      stored_count <= 2'd0;
    end else if (start) begin
      grid_index <= 11'd0;
      next_pair <= 10'd0;
      outstanding <= 2'd0;
      refetch_flag <= 1'b0;
      current_valid <= 1'b0;
      stored_count <= 2'd0;
    end else if (action == REFETCH) begin
      next_pair <= current.index;
      outstanding <= 2'd0;
      refetch_flag <= 1'b0;
      current_valid <= 1'b0;
      stored_count <= 2'd0;
    end else begin
      grid_index <= grid_index + 11'(emit_now);
      next_pair <= next_pair + 10'(fetch);
      outstanding <= outstanding + 2'(fetch) - 2'(pop);
      if (action == STOP && backpressure && paired) begin
        refetch_flag <= 1'b1;
      end
      if (pop) begin
        current_valid <= 1'b1;
      end
      stored_count <= kept + 2'(keep_tail);
    end
  end

  // Track the fetches and re-reads in flight
  always_ff @(posedge clk) begin
    if (rst || start || action == REFETCH) begin
      request_valid <= 1'b0;
      sample_valid <= 1'b0;
      tail_valid <= 1'b0;
      reread_requested <= 1'b0;
      reread_sampled <= 1'b0;
      reread_arrived <= 1'b0;
    end else begin
      request_valid <= fetch;
      sample_valid <= request_valid;
      tail_valid <= sample_valid;
      reread_requested <= reread;
      reread_sampled <= reread_requested;
      reread_arrived <= reread_sampled;
    end
  end

  // Sum X in arrival order
  always_ff @(posedge clk) begin
    if (start) begin
      running_x <= signed'(first_x);
    end else if (action == REFETCH) begin
      running_x <= current.x_low;
    end else if (tail_valid) begin
      running_x <= tail.x_high;
    end
  end

  // Select the emitted point
  logic               selected_valid;
  logic [9:0]         selected_index;
  logic [10:0]        selected_gap;
  logic [15:0]        selected_z_low;
  logic [15:0]        selected_z_high;
  logic [3:0]         selected_confidence_low;
  logic [3:0]         selected_confidence_high;
  logic               selected_mark;
  logic [12:0]        selected_offset;
  logic               selected_before;
  logic               selected_in_range;
  logic [3:0]         selected_age;

  pair_t                   source;
  logic signed [X_WIDTH:0] offset;
  logic                    source_refreshed;

  // Take a pair re-read in this cycle from the buffer's read register
  always_comb begin
    source = (action == ADVANCE) ? head : current;
    offset = (action == ADVANCE) ? offset_head : offset_current;
    source_refreshed = reread_arrived && ((action == ADVANCE) ? head_matches : current_matches);
    if (source_refreshed) begin
      source.z_low = tail.z_low;
      source.z_high = tail.z_high;
      source.confidence_low = tail.confidence_low;
      source.confidence_high = tail.confidence_high;
      source.mark = tail.mark;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= emit_now;
    end
  end

  always_ff @(posedge clk) begin
    selected_index <= grid_index[9:0];
    selected_gap <= source.gap;
    selected_z_low <= source.z_low;
    selected_z_high <= source.z_high;
    selected_confidence_low <= source.confidence_low;
    selected_confidence_high <= source.confidence_high;
    selected_mark <= source.mark;
    if (action == ADVANCE) begin
      selected_in_range <= paired && !offset_head[X_WIDTH] && below_head;
    end else begin
      selected_in_range <= paired && !offset_current[X_WIDTH] && below_current;
    end

    // Age a point without a pair, or from a re-read pair, as from the tail
    if (!paired || source_refreshed) begin
      selected_age <= older(4'd1);
    end else if (action == ADVANCE) begin
      selected_age <= older(head_age);
    end else begin
      selected_age <= older(current_age);
    end
    selected_before <= offset[X_WIDTH];
    if (offset > (X_WIDTH+1)'(8191)) begin
      selected_offset <= 13'd8191;
    end else begin
      selected_offset <= offset[12:0];
    end
  end

  // Pitch reciprocal
  logic                        inverse_valid;
  logic [9:0]                  inverse_index;
  logic [3:0]                  inverse_exponent;
  logic [RECIPROCAL_WIDTH-1:0] inverse;
  logic                        inverse_measured;
  logic                        inverse_occluded;
  logic [3:0]                  inverse_weight;
  logic [15:0]                 inverse_z_low;
  logic signed [16:0]          inverse_delta;
  logic [12:0]                 inverse_offset;
  logic                        inverse_before;
  logic [3:0]                  inverse_age;

  // A pair with a point entry above is at least 32 wide, and one with a
  // filler is invalid, so the gap needs no test for zero.
  logic [3:0] exponent;
  logic [6:0] normalized;

  always_comb begin
    exponent = leading_one(selected_gap);
    normalized = 7'({selected_gap, 6'd0} >> exponent);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inverse_valid <= 1'b0;
    end else begin
      inverse_valid <= selected_valid;
    end
  end

  always_ff @(posedge clk) begin
    inverse_index <= selected_index;
    inverse_exponent <= exponent;
    inverse <= reciprocal(normalized[5:0]);
    inverse_measured <= selected_in_range && !selected_mark && (selected_confidence_low != 4'd0) && (selected_confidence_high != 4'd0);
    inverse_occluded <= 12'(selected_gap) > max_gap_copy;
    if (selected_confidence_low < selected_confidence_high) begin
      inverse_weight <= selected_confidence_low;
    end else begin
      inverse_weight <= selected_confidence_high;
    end
    inverse_z_low <= selected_z_low;
    inverse_delta <= signed'({1'b0, selected_z_high}) - signed'({1'b0, selected_z_low});
    inverse_offset <= selected_offset;
    inverse_before <= selected_before;
    inverse_age <= selected_age;
  end

  // Fraction and slope
  logic               fraction_valid;
  logic [9:0]         fraction_index;
  logic [7:0]         fraction;
  logic signed [11:0] fraction_slope;
  logic signed [21:0] fraction_base;
  logic signed [16:0] fraction_delta;
  logic               fraction_measured;
  logic               fraction_occluded;
  logic [3:0]         fraction_weight;
  logic [3:0]         fraction_age;

  logic [23:0]        ratio_product;
  logic [23:0]        ratio;
  logic signed [28:0] slope_product;
  logic signed [28:0] slope;

  always_comb begin
    ratio_product = inverse_offset * inverse;
    ratio = ratio_product >> (inverse_exponent + 4'd2);
    slope_product = inverse_delta * signed'({1'b0, inverse});
    slope = slope_product >>> (inverse_exponent + 4'd1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fraction_valid <= 1'b0;
    end else begin
      fraction_valid <= inverse_valid;
    end
  end

  always_ff @(posedge clk) begin
    fraction_index <= inverse_index;
    if (inverse_before) begin
      fraction <= 8'd0;
    end else if (ratio > 24'd255) begin
      fraction <= 8'd255;
    end else begin
      fraction <= ratio[7:0];
    end
    if (slope > 29'sd2047) begin
      fraction_slope <= 12'sd2047;
    end else if (slope < -29'sd2047) begin
      fraction_slope <= -12'sd2047;
    end else begin
      fraction_slope <= slope[11:0];
    end
    fraction_delta <= inverse_delta;
    fraction_measured <= inverse_measured;
    fraction_occluded <= inverse_occluded;
    fraction_weight <= inverse_weight;
    fraction_age <= inverse_age;
  end

  // Carry camera B's Z correction to the interpolated Z
  if (IS_B) begin : g_corrected_base
    logic signed [19:0] selected_correction;
    logic signed [19:0] inverse_correction;

    always_ff @(posedge clk) begin
      selected_correction <= step_z;
      inverse_correction <= selected_correction;
      fraction_base <= signed'({2'b00, inverse_z_low, 4'd0}) + 22'(inverse_correction);
    end
  end else begin : g_plain_base
    logic [15:0] fraction_z_low;

    always_ff @(posedge clk) begin
      fraction_z_low <= inverse_z_low;
    end

    assign fraction_base = signed'({2'b00, fraction_z_low, 4'd0});
  end

  // Interpolated Z, flags and weight
  logic signed [25:0] z_product;
  logic signed [22:0] z_sum;
  logic [10:0]        slope_magnitude;
  logic               usable;

  always_comb begin
    z_product = fraction_delta * signed'({1'b0, fraction});
    z_sum = 23'(fraction_base) + 23'(z_product >>> 4);
    slope_magnitude = fraction_slope[11] ? 11'(-fraction_slope) : 11'(fraction_slope);
    usable = fraction_measured && !fraction_occluded && (slope_magnitude <= max_slope_copy);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= fraction_valid;
    end
  end

  always_ff @(posedge clk) begin
    point_index <= fraction_index;
    if (IS_B && z_sum < 23'sd0) begin
      point_z <= 20'd0;
    end else if (IS_B && z_sum > 23'sd1048575) begin
      point_z <= 20'hFFFFF;
    end else begin
      point_z <= z_sum[19:0];
    end
    point_slope <= fraction_slope;
    point_usable <= usable;
    point_weight <= usable ? fraction_weight : 4'd0;
    point_age <= fraction_age;
  end

  assign busy = running || request_valid || sample_valid || tail_valid || reread_requested || reread_sampled || reread_arrived
             || selected_valid || inverse_valid || fraction_valid || point_valid;

  // Pending and active corrections
  if (IS_B) begin : g_correction
    logic take;
    logic correction_open;
    logic correction_clock;

    assign take = emit_now && window_start;

    // Gate the corrections' clock
    // They change at most twice in a window of 16 grid points, so their gate
    // opens only in reset, at a window start and as a new correction arrives.
    // The conditions below still decide each write.
    assign correction_open = rst || window_start || correction_load;

    clock_gate u_gate_correction (
      .clk(clk),
      .enable(correction_open),
      .test_enable(test_mode),
      .gated_clk(correction_clock)
    );

    always_ff @(posedge correction_clock) begin
      if (rst) begin
        pending_loaded <= 2'b11;
        pending_x[0] <= 16'd0;
        pending_x[1] <= 16'd0;
        pending_z[0] <= 20'd0;
        pending_z[1] <= 20'd0;
        active_x <= 16'd0;
        active_z <= 20'd0;
      end else begin
        if (take) begin
          pending_loaded[window_parity] <= 1'b0;
          active_x <= step_x;
          active_z <= step_z;
        end
        if (correction_load) begin
          pending_loaded[correction_parity] <= 1'b1;
          pending_x[correction_parity] <= correction_x;
          pending_z[correction_parity] <= correction_z;
        end
      end
    end

    // B never stops at a window start for want of its correction
    correction_on_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(running && action == STOP && !correction_ready));
  end else begin : g_no_correction
    assign pending_loaded = 2'b11;
    assign pending_x[0] = 16'd0;
    assign pending_x[1] = 16'd0;
    assign pending_z[0] = 20'd0;
    assign pending_z[1] = 20'd0;
    assign active_x = 16'd0;
    assign active_z = 20'd0;
  end

  // The step acts once in every cycle while running, and only an emit moves the grid index
  step_every_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !running || action != IDLE);
  step_moves_index: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !$past(running) || grid_index == $past(grid_index) + 11'($past(emit_now)));
  refetch_has_pair: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    action != REFETCH || current_valid);
  queue_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (3'(stored_count) + 3'(tail_valid)) <= 3'(QUEUE_DEPTH) && outstanding <= 2'(QUEUE_DEPTH));
  pair_in_step: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(tail_valid || reread_arrived) || pair_valid);
  reread_apart_from_fetch: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(tail_valid && reread_arrived));

  // Every stored pair holds at least one grid pitch
  // Fetches still in flight after the last point read the next bank, so only
  // pairs that arrive while running count.
  pair_at_least_pitch: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(running && tail_valid) || (rise_high >= X_WIDTH'(32)));

endmodule
