// Alignment estimator

module alignment_estimator
  import pfu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // Profile start
  input  logic        complete_a,
  input  logic        complete_b,
  input  logic [7:0]  number_a,
  input  logic [7:0]  number_b,
  input  logic        running_a,
  input  logic        running_b,
  output logic        start,
  output logic        drop_a,
  output logic        drop_b,

  // Settings
  input  logic        est_enable,
  input  logic [4:0]  min_points,
  input  logic [15:0] det_min,

  // Points of both cameras
  input  logic        point_valid_a,
  input  logic [9:0]  point_index_a,
  input  logic [19:0] point_z_a,
  input  logic [3:0]  point_weight_a,
  input  logic        point_usable_a,
  input  logic [3:0]  point_age_a,
  input  logic        point_valid_b,
  input  logic [9:0]  point_index_b,
  input  logic [19:0] point_z_b,
  input  logic [11:0] point_slope_b,
  input  logic [3:0]  point_weight_b,
  input  logic        point_usable_b,
  input  logic [3:0]  point_age_b,

  // Pair to fusion
  output logic        pair_valid,
  output logic [9:0]  pair_index,
  output logic [24:0] weighted_sum,
  output logic [4:0]  weight_total,
  output logic        usable_a,
  output logic        usable_b,

  // Correction to camera B
  output logic        correction_load,
  output logic        correction_parity,
  output logic [15:0] correction_x,
  output logic [19:0] correction_z,

  output logic        busy,
  output logic        correction_busy
);

  typedef struct packed {
    logic [9:0]  index;
    logic [19:0] z;
    logic [3:0]  weight;
    logic        usable;
    logic [3:0]  age;
  } point_a_t;

  typedef struct packed {
    logic [9:0]  index;
    logic [19:0] z;
    logic [11:0] slope;
    logic [3:0]  weight;
    logic        usable;
    logic [3:0]  age;
  } point_b_t;

  function automatic logic [4:0] leading_one(input logic [30:0] value);
    leading_one = 5'd0;
    for (int position = 1; position < 31; position++) begin
      if (value[position]) begin
        leading_one = 5'(position);
      end
    end
  endfunction

  // Start both resamplers or drop the older profile
  logic       both_complete;
  logic [7:0] number_gap;

  always_comb begin
    both_complete = !running_a && !running_b && complete_a && complete_b;
    number_gap = number_b - number_a;
    start = both_complete && (number_gap == 8'd0);
    drop_a = both_complete && (number_gap != 8'd0) && !number_gap[7];
    drop_b = both_complete && number_gap[7];
  end

  // Settings copies
  logic [4:0]  min_points_copy;
  logic [15:0] det_min_copy;

  always_ff @(posedge clk) begin
    if (start) begin
      min_points_copy <= min_points;
      det_min_copy <= det_min;
    end
  end

  // Hold the earlier camera's points
  point_a_t   incoming_a;
  point_b_t   incoming_b;
  point_a_t   held_a [2];
  point_b_t   held_b [2];
  logic [1:0] held_count_a;
  logic [1:0] held_count_b;
  point_a_t   head_a;
  point_b_t   head_b;
  logic       pairing;
  logic       take_held_a;
  logic       take_held_b;
  logic       hold_a;
  logic       hold_b;
  logic [1:0] kept_a;
  logic [1:0] kept_b;

  always_comb begin
    incoming_a = '{index: point_index_a, z: point_z_a, weight: point_weight_a,
                   usable: point_usable_a, age: point_age_a};
    incoming_b = '{index: point_index_b, z: point_z_b, slope: point_slope_b, weight: point_weight_b,
                   usable: point_usable_b, age: point_age_b};
    head_a = (held_count_a != 2'd0) ? held_a[0] : incoming_a;
    head_b = (held_count_b != 2'd0) ? held_b[0] : incoming_b;
    pairing = ((held_count_a != 2'd0) || point_valid_a) && ((held_count_b != 2'd0) || point_valid_b);
    take_held_a = pairing && (held_count_a != 2'd0);
    take_held_b = pairing && (held_count_b != 2'd0);
    hold_a = point_valid_a && !(pairing && (held_count_a == 2'd0));
    hold_b = point_valid_b && !(pairing && (held_count_b == 2'd0));
    kept_a = held_count_a - 2'(take_held_a);
    kept_b = held_count_b - 2'(take_held_b);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_count_a <= 2'd0;
      held_count_b <= 2'd0;
    end else begin
      held_count_a <= kept_a + 2'(hold_a);
      held_count_b <= kept_b + 2'(hold_b);
    end
  end

  always_ff @(posedge clk) begin
    if (take_held_a) begin
      held_a[0] <= held_a[1];
    end
    if (hold_a) begin
      held_a[kept_a[0]] <= incoming_a;
    end
    if (take_held_b) begin
      held_b[0] <= held_b[1];
    end
    if (hold_b) begin
      held_b[kept_b[0]] <= incoming_b;
    end
  end

  // Register the pair with its residual and weighted sum
  // A point that is not usable has weight 0, so it adds nothing to the sum.
  logic signed [11:0] pair_slope;
  logic signed [11:0] pair_residual;
  logic               pair_included;
  logic [3:0]         pair_age;
  logic signed [20:0] difference;
  logic signed [11:0] residual;
  logic signed [11:0] head_slope;

  always_comb begin
    head_slope = signed'(head_b.slope);
    difference = signed'({1'b0, head_a.z}) - signed'({1'b0, head_b.z});
    if (difference > 21'sd2047) begin
      residual = 12'sd2047;
    end else if (difference < -21'sd2048) begin
      residual = -12'sd2048;
    end else begin
      residual = difference[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pairing;
    end
  end

  always_ff @(posedge clk) begin
    pair_index <= head_a.index;
    weighted_sum <= 25'(head_a.weight * head_a.z) + 25'(head_b.weight * head_b.z);
    weight_total <= 5'(head_a.weight) + 5'(head_b.weight);
    usable_a <= head_a.usable;
    usable_b <= head_b.usable;
    pair_slope <= head_slope;
    pair_residual <= residual;
    pair_included <= head_a.usable && head_b.usable;
    if (held_count_a != 2'd0) begin
      pair_age <= head_b.age;
    end else if (held_count_b != 2'd0) begin
      pair_age <= head_a.age;
    end else begin
      pair_age <= (head_a.age > head_b.age) ? head_a.age : head_b.age;
    end
  end

  // Form the slope products of the pair
  // Bit 1 of a square is clear for every integer, and bit 22 is dropped.
  logic signed [23:0] slope_square;
  logic [21:0]        pair_square;
  logic signed [23:0] pair_gr;

  always_comb begin
    slope_square = pair_slope * pair_slope;
    pair_square = {slope_square[21:2], 1'b0, slope_square[0]};
    pair_gr = pair_slope * pair_residual;
  end

  // Window sums
  logic               window_done;
  logic               window_parity;
  logic               window_enabled;
  logic [4:0]         sum_n;
  logic signed [15:0] sum_g;
  logic signed [15:0] sum_r;
  logic [25:0]        sum_gg;
  logic signed [27:0] sum_gr;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_done <= 1'b0;
    end else begin
      window_done <= pair_valid && (pair_index[3:0] == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      window_parity <= pair_index[4];
      window_enabled <= est_enable;
      if ((pair_index[3:0] == 4'd0) && pair_included) begin
        sum_n <= 5'd1;
        sum_g <= 16'(pair_slope);
        sum_r <= 16'(pair_residual);
        sum_gg <= 26'(pair_square);
        sum_gr <= 28'(pair_gr);
      end else if (pair_index[3:0] == 4'd0) begin
        sum_n <= 5'd0;
        sum_g <= 16'sd0;
        sum_r <= 16'sd0;
        sum_gg <= 26'd0;
        sum_gr <= 28'sd0;
      end else if (pair_included) begin
        sum_n <= sum_n + 5'd1;
        sum_g <= sum_g + 16'(pair_slope);
        sum_r <= sum_r + 16'(pair_residual);
        sum_gg <= sum_gg + 26'(pair_square);
        sum_gr <= sum_gr + 28'(pair_gr);
      end
    end
  end

  // Solve schedule: the sum multiply-add serves three stages in turn, and the
  // reciprocal multiply-add serves the X and then the Z quotient.
  logic terms_valid;
  logic solution_valid;
  logic quotient_valid;
  logic step_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      terms_valid <= 1'b0;
      solution_valid <= 1'b0;
      quotient_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      terms_valid <= window_done;
      solution_valid <= terms_valid;
      quotient_valid <= solution_valid;
      step_valid <= quotient_valid;
    end
  end

  // Share the sum multiplier
  logic signed [16:0] sum_factor;
  logic signed [27:0] sum_multiplicand;
  logic signed [42:0] sum_addend;
  logic signed [42:0] sum_product;
  logic signed [16:0] copy_negative_g;
  logic signed [15:0] copy_r;
  logic [25:0]        copy_gg;
  logic signed [27:0] copy_gr;
  logic signed [42:0] numerator_z;

  always_comb begin
    sum_addend = 43'sd0;
    if (terms_valid) begin
      sum_factor = 17'(copy_r);
      sum_multiplicand = signed'({2'b00, copy_gg});
    end else if (solution_valid) begin
      sum_factor = copy_negative_g;
      sum_multiplicand = copy_gr;
      sum_addend = numerator_z;
    end else begin
      sum_factor = 17'(sum_g);
      sum_multiplicand = 28'(sum_g);
    end
    sum_product = sum_addend + sum_factor * sum_multiplicand;
  end

  // Determinant and X numerator from the square of the slope sum, the cross
  // product and the products by n
  logic               terms_parity;
  logic               terms_few;
  logic               terms_enabled;
  logic [15:0]        terms_det_min;
  logic [29:0]        terms_n_gg;
  logic signed [31:0] terms_n_gr;
  logic [29:0]        terms_g_g;
  logic signed [31:0] terms_g_r;
  logic [29:0]        determinant;
  logic signed [32:0] numerator_x;

  always_comb begin
    terms_n_gg = sum_n * sum_gg;
    terms_n_gr = signed'({1'b0, sum_n}) * sum_gr;
    terms_g_g = sum_product[29:0];
    terms_g_r = sum_g * sum_r;
  end

  always_ff @(posedge clk) begin
    if (window_done) begin
      terms_parity <= window_parity;
      terms_few <= sum_n < min_points_copy;
      terms_enabled <= window_enabled;
      terms_det_min <= det_min_copy;
      determinant <= terms_n_gg - terms_g_g;
      numerator_x <= 33'(terms_n_gr) - 33'(terms_g_r);
      copy_negative_g <= -17'(sum_g);
      copy_r <= sum_r;
      copy_gg <= sum_gg;
      copy_gr <= sum_gr;
    end
  end

  // Determinant, its reciprocal and the X numerator
  logic               solution_parity;
  logic               solution_rejected;
  logic [4:0]         solution_exponent;
  logic [RECIPROCAL_WIDTH-1:0] solution_inverse;
  logic [4:0]         exponent;
  logic [6:0]         normalized;

  always_comb begin
    exponent = leading_one({1'b0, determinant});
    normalized = 7'({determinant, 6'd0} >> exponent);
  end

  always_ff @(posedge clk) begin
    if (terms_valid) begin
      solution_parity <= terms_parity;
      solution_rejected <= terms_few || !terms_enabled || (determinant < 30'(terms_det_min)) || (determinant == 30'd0);
      solution_exponent <= exponent;
      solution_inverse <= reciprocal(normalized[5:0]);
    end
  end

  // Hold r times gg, then the Z numerator, in one register
  // Windows end at least 16 cycles apart, so each solve has the registers
  // from its own window to itself.
  always_ff @(posedge clk) begin
    if (terms_valid || solution_valid) begin
      numerator_z <= sum_product;
    end
  end

  // Share the reciprocal multiplier, with the rounding half added in
  logic signed [42:0] quotient_factor;
  logic [5:0]         quotient_round_position;
  logic signed [54:0] quotient_product;

  always_comb begin
    if (quotient_valid) begin
      quotient_factor = numerator_z;
      quotient_round_position = 6'(solution_exponent) + 6'd9;
    end else begin
      quotient_factor = 43'(numerator_x);
      quotient_round_position = 6'(solution_exponent) + 6'd4;
    end
    quotient_product = (55'sd1 <<< quotient_round_position) + quotient_factor * signed'({1'b0, solution_inverse});
  end

  // Z numerator and X quotient
  logic               quotient_parity;
  logic               quotient_rejected;
  logic signed [54:0] quotient;

  always_ff @(posedge clk) begin
    if (solution_valid) begin
      quotient_parity <= solution_parity;
      quotient_rejected <= solution_rejected;
    end
  end

  // Hold the X quotient, then the Z quotient
  always_ff @(posedge clk) begin
    if (solution_valid || quotient_valid) begin
      quotient <= quotient_product;
    end
  end

  // X step and Z quotient
  logic               step_parity;
  logic               step_rejected;
  logic signed [11:0] step_x;
  logic signed [43:0] shifted_x;

  always_comb begin
    shifted_x = signed'(quotient[43:0]) >>> (6'(solution_exponent) + 6'd5);
  end

  always_ff @(posedge clk) begin
    if (quotient_valid) begin
      step_parity <= quotient_parity;
      step_rejected <= quotient_rejected;
      if (shifted_x > 44'sd2047) begin
        step_x <= 12'sd2047;
      end else if (shifted_x < -44'sd2048) begin
        step_x <= -12'sd2048;
      end else begin
        step_x <= shifted_x[11:0];
      end
    end
  end

  // Z step
  logic signed [54:0] shifted_z;
  logic signed [15:0] step_z;

  always_comb begin
    shifted_z = quotient >>> (6'(solution_exponent) + 6'd10);
    if (shifted_z > 55'sd32767) begin
      step_z = 16'sd32767;
    end else if (shifted_z < -55'sd32768) begin
      step_z = -16'sd32768;
    end else begin
      step_z = shifted_z[15:0];
    end
  end

  // New correction, loaded into B's pending register and the history together
  logic signed [15:0] history_x [2];
  logic signed [19:0] history_z [2];
  logic signed [16:0] updated_x;
  logic signed [20:0] updated_z;

  always_comb begin
    updated_x = 17'(history_x[step_parity]) + 17'(step_x);
    updated_z = 21'(history_z[step_parity]) + 21'(step_z);
    if (step_rejected) begin
      correction_x = history_x[!step_parity];
      correction_z = history_z[!step_parity];
    end else begin
      if (updated_x > 17'sd32767) begin
        correction_x = 16'sh7FFF;
      end else if (updated_x < -17'sd32768) begin
        correction_x = 16'sh8000;
      end else begin
        correction_x = updated_x[15:0];
      end
      if (updated_z > 21'sd524287) begin
        correction_z = 20'sh7FFFF;
      end else if (updated_z < -21'sd524288) begin
        correction_z = 20'sh80000;
      end else begin
        correction_z = updated_z[19:0];
      end
    end
    correction_load = step_valid;
    correction_parity = step_parity;
  end

  // Gate the history's clock
  // The history changes once a window, so its gate opens only in reset and
  // with a new step. The condition below still decides each write.
  logic history_open;
  logic history_clock;

  assign history_open = rst || step_valid;

  clock_gate u_gate_history (
    .clk(clk),
    .enable(history_open),
    .test_enable(test_mode),
    .gated_clk(history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (rst) begin
      history_x[0] <= 16'sd0;
      history_x[1] <= 16'sd0;
      history_z[0] <= 20'sd0;
      history_z[1] <= 20'sd0;
    end else if (step_valid) begin
      history_x[step_parity] <= correction_x;
      history_z[step_parity] <= correction_z;
    end
  end

  assign busy = (held_count_a != 2'd0) || (held_count_b != 2'd0) || pair_valid || window_done || correction_busy;
  assign correction_busy = terms_valid || solution_valid || quotient_valid || step_valid;

  // Count edges from the later camera's memory sample of a window's last pair
  logic [4:0] latency;

  always_ff @(posedge clk) begin
    if (pair_valid && pair_index[3:0] == 4'd15) begin
      latency <= 5'(pair_age) + 5'd5;
    end else if (latency != 5'd31) begin
      latency <= latency + 5'd1;
    end
  end

  // The correction reaches B's pending register within 16 edges of that sample
  latency_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !correction_load || latency <= 5'd15);
  solve_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(window_done && correction_busy));
  pairing_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !pairing || head_a.index == head_b.index);
  pairing_depth: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(held_count_a != 2'd0 && held_count_b != 2'd0) && !(hold_a && kept_a == 2'd2) && !(hold_b && kept_b == 2'd2));

endmodule
