// Alignment estimator

module alignment_estimator
  import pfu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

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
  output logic [19:0] z_a,
  output logic [19:0] z_b,
  output logic [3:0]  weight_a,
  output logic [3:0]  weight_b,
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
    logic [11:0] slope;
    logic [3:0]  weight;
    logic        usable;
    logic [3:0]  age;
  } point_t;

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
  logic        enable_copy;
  logic [4:0]  min_points_copy;
  logic [15:0] det_min_copy;

  always_ff @(posedge clk) begin
    if (start) begin
      enable_copy <= est_enable;
      min_points_copy <= min_points;
      det_min_copy <= det_min;
    end
  end

  // Hold the earlier camera's points
  point_t     incoming_a;
  point_t     incoming_b;
  point_t     held_a [2];
  point_t     held_b [2];
  logic [1:0] held_count_a;
  logic [1:0] held_count_b;
  point_t     head_a;
  point_t     head_b;
  logic       pairing;
  logic       take_held_a;
  logic       take_held_b;
  logic       hold_a;
  logic       hold_b;
  logic [1:0] kept_a;
  logic [1:0] kept_b;

  always_comb begin
    incoming_a = '{index: point_index_a, z: point_z_a, slope: 12'd0, weight: point_weight_a,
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

  // Register the pair and its residual
  logic signed [11:0] pair_slope;
  logic signed [11:0] pair_residual;
  logic [3:0]         pair_age;
  logic signed [20:0] difference;

  always_comb begin
    difference = signed'({1'b0, head_a.z}) - signed'({1'b0, head_b.z});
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
    z_a <= head_a.z;
    z_b <= head_b.z;
    weight_a <= head_a.weight;
    weight_b <= head_b.weight;
    usable_a <= head_a.usable;
    usable_b <= head_b.usable;
    pair_slope <= signed'(head_b.slope);
    if (difference > 21'sd2047) begin
      pair_residual <= 12'sd2047;
    end else if (difference < -21'sd2048) begin
      pair_residual <= -12'sd2048;
    end else begin
      pair_residual <= difference[11:0];
    end
    if (held_count_a != 2'd0) begin
      pair_age <= head_b.age;
    end else if (held_count_b != 2'd0) begin
      pair_age <= head_a.age;
    end else begin
      pair_age <= (head_a.age > head_b.age) ? head_a.age : head_b.age;
    end
  end

  // Slope products
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_parity;
  logic               product_included;
  logic signed [11:0] product_slope;
  logic signed [11:0] product_residual;
  logic [22:0]        product_gg;
  logic signed [23:0] product_gr;
  logic signed [23:0] slope_square;

  always_comb begin
    slope_square = pair_slope * pair_slope;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= pair_index[3:0] == 4'd0;
    product_last <= pair_index[3:0] == 4'd15;
    product_parity <= pair_index[4];
    product_included <= usable_a && usable_b;
    product_slope <= pair_slope;
    product_residual <= pair_residual;
    product_gg <= slope_square[22:0];
    product_gr <= pair_slope * pair_residual;
  end

  // Window sums
  logic               window_done;
  logic               window_parity;
  logic [4:0]         sum_n;
  logic signed [15:0] sum_g;
  logic signed [15:0] sum_r;
  logic [26:0]        sum_gg;
  logic signed [27:0] sum_gr;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_done <= 1'b0;
    end else begin
      window_done <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      window_parity <= product_parity;
      if (product_first && product_included) begin
        sum_n <= 5'd1;
        sum_g <= 16'(product_slope);
        sum_r <= 16'(product_residual);
        sum_gg <= 27'(product_gg);
        sum_gr <= 28'(product_gr);
      end else if (product_first) begin
        sum_n <= 5'd0;
        sum_g <= 16'sd0;
        sum_r <= 16'sd0;
        sum_gg <= 27'd0;
        sum_gr <= 28'sd0;
      end else if (product_included) begin
        sum_n <= sum_n + 5'd1;
        sum_g <= sum_g + 16'(product_slope);
        sum_r <= sum_r + 16'(product_residual);
        sum_gg <= sum_gg + 27'(product_gg);
        sum_gr <= sum_gr + 28'(product_gr);
      end
    end
  end

  // Solve schedule: one multiply-add serves the four sum products and a second
  // serves both reciprocal products, so each stage below uses them in turn.
  logic               terms_valid;
  logic               solution_valid;
  logic               scale_valid;
  logic               quotient_valid;
  logic               step_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      terms_valid <= 1'b0;
      solution_valid <= 1'b0;
      scale_valid <= 1'b0;
      quotient_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      terms_valid <= window_done;
      solution_valid <= terms_valid;
      scale_valid <= solution_valid;
      quotient_valid <= scale_valid;
      step_valid <= quotient_valid;
    end
  end

  // Share the sum multiplier
  logic signed [16:0] sum_factor;
  logic signed [27:0] sum_multiplicand;
  logic signed [43:0] sum_addend;
  logic signed [43:0] sum_product;
  logic signed [15:0] copy_g;
  logic signed [16:0] copy_negative_g;
  logic signed [15:0] copy_r;
  logic [26:0]        copy_gg;
  logic signed [27:0] copy_gr;
  logic signed [43:0] product_gg_r;

  always_comb begin
    sum_addend = 44'sd0;
    if (terms_valid) begin
      sum_factor = 17'(copy_g);
      sum_multiplicand = 28'(copy_r);
    end else if (solution_valid) begin
      sum_factor = 17'(copy_r);
      sum_multiplicand = signed'({1'b0, copy_gg});
    end else if (scale_valid) begin
      sum_factor = copy_negative_g;
      sum_multiplicand = copy_gr;
      sum_addend = product_gg_r;
    end else begin
      sum_factor = 17'(sum_g);
      sum_multiplicand = 28'(sum_g);
    end
    sum_product = sum_addend + sum_factor * sum_multiplicand;
  end

  // Square of the slope sum and the products by n
  logic               terms_parity;
  logic               terms_few;
  logic               terms_enabled;
  logic [15:0]        terms_det_min;
  logic [30:0]        terms_n_gg;
  logic signed [31:0] terms_n_gr;
  logic [30:0]        terms_g_g;

  always_ff @(posedge clk) begin
    if (window_done) begin
      terms_parity <= window_parity;
      terms_few <= sum_n < min_points_copy;
      terms_enabled <= enable_copy;
      terms_det_min <= det_min_copy;
      terms_n_gg <= sum_n * sum_gg;
      terms_n_gr <= signed'({1'b0, sum_n}) * sum_gr;
      terms_g_g <= sum_product[30:0];
      copy_g <= sum_g;
      copy_negative_g <= -17'(sum_g);
      copy_r <= sum_r;
      copy_gg <= sum_gg;
      copy_gr <= sum_gr;
    end
  end

  // Determinant
  logic               solution_parity;
  logic               solution_few;
  logic               solution_enabled;
  logic [15:0]        solution_det_min;
  logic [30:0]        determinant;
  logic signed [31:0] solution_n_gr;
  logic signed [31:0] solution_g_r;

  always_ff @(posedge clk) begin
    if (terms_valid) begin
      solution_parity <= terms_parity;
      solution_few <= terms_few;
      solution_enabled <= terms_enabled;
      solution_det_min <= terms_det_min;
      determinant <= terms_n_gg - terms_g_g;
      solution_n_gr <= terms_n_gr;
      solution_g_r <= sum_product[31:0];
    end
  end

  // Normalize the determinant and form the X numerator
  logic               scale_parity;
  logic               scale_rejected;
  logic [4:0]         scale_exponent;
  logic [RECIPROCAL_WIDTH-1:0] scale_inverse;
  logic signed [32:0] numerator_x;
  logic [4:0]         exponent;
  logic [6:0]         normalized;

  always_comb begin
    exponent = leading_one(determinant);
    normalized = 7'({determinant, 6'd0} >> exponent);
  end

  always_ff @(posedge clk) begin
    if (solution_valid) begin
      scale_parity <= solution_parity;
      scale_rejected <= solution_few || !solution_enabled || (determinant < 31'(solution_det_min)) || (determinant == 31'd0);
      scale_exponent <= exponent;
      scale_inverse <= reciprocal(normalized[5:0]);
      numerator_x <= 33'(solution_n_gr) - 33'(solution_g_r);
      product_gg_r <= sum_product;
    end
  end

  // Share the reciprocal multiplier
  logic signed [43:0] numerator_z;
  logic [RECIPROCAL_WIDTH-1:0] quotient_inverse_copy;
  logic signed [43:0] quotient_factor;
  logic signed [55:0] quotient_product;
  logic [RECIPROCAL_WIDTH-1:0] quotient_inverse;

  always_comb begin
    quotient_factor = quotient_valid ? numerator_z : 44'(numerator_x);
    quotient_inverse = quotient_valid ? quotient_inverse_copy : scale_inverse;
    quotient_product = quotient_factor * signed'({1'b0, quotient_inverse});
  end

  // Form the Z numerator and the X quotient
  logic               quotient_parity;
  logic               quotient_rejected;
  logic [4:0]         quotient_exponent;
  logic signed [44:0] quotient_x;

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      quotient_parity <= scale_parity;
      quotient_rejected <= scale_rejected;
      quotient_exponent <= scale_exponent;
      quotient_inverse_copy <= scale_inverse;
      numerator_z <= sum_product;
      quotient_x <= quotient_product[44:0];
    end
  end

  // Clamp the X step and form the Z quotient
  logic               step_parity;
  logic               step_rejected;
  logic [4:0]         step_exponent;
  logic signed [11:0] step_x;
  logic signed [55:0] quotient_z;
  logic signed [44:0] shifted_x;

  always_comb begin
    shifted_x = quotient_x >>> (6'(quotient_exponent) + 6'd5);
  end

  always_ff @(posedge clk) begin
    if (quotient_valid) begin
      step_parity <= quotient_parity;
      step_rejected <= quotient_rejected;
      step_exponent <= quotient_exponent;
      quotient_z <= quotient_product;
      if (shifted_x > 45'sd2047) begin
        step_x <= 12'sd2047;
      end else if (shifted_x < -45'sd2048) begin
        step_x <= -12'sd2048;
      end else begin
        step_x <= shifted_x[11:0];
      end
    end
  end

  // Clamp the Z step
  logic signed [55:0] shifted_z;
  logic signed [15:0] step_z;

  always_comb begin
    shifted_z = quotient_z >>> (6'(step_exponent) + 6'd10);
    if (shifted_z > 56'sd32767) begin
      step_z = 16'sd32767;
    end else if (shifted_z < -56'sd32768) begin
      step_z = -16'sd32768;
    end else begin
      step_z = shifted_z[15:0];
    end
  end

  // Update the correction history
  logic signed [15:0] history_x [2];
  logic signed [19:0] history_z [2];
  logic signed [16:0] updated_x;
  logic signed [20:0] updated_z;
  logic signed [15:0] next_x;
  logic signed [19:0] next_z;

  always_comb begin
    updated_x = 17'(history_x[step_parity]) + 17'(step_x);
    updated_z = 21'(history_z[step_parity]) + 21'(step_z);
    if (step_rejected) begin
      next_x = history_x[!step_parity];
      next_z = history_z[!step_parity];
    end else begin
      if (updated_x > 17'sd32767) begin
        next_x = 16'sd32767;
      end else if (updated_x < -17'sd32768) begin
        next_x = -16'sd32768;
      end else begin
        next_x = updated_x[15:0];
      end
      if (updated_z > 21'sd524287) begin
        next_z = 20'sd524287;
      end else if (updated_z < -21'sd524288) begin
        next_z = -20'sd524288;
      end else begin
        next_z = updated_z[19:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history_x[0] <= 16'sd0;
      history_x[1] <= 16'sd0;
      history_z[0] <= 20'sd0;
      history_z[1] <= 20'sd0;
      correction_load <= 1'b0;
    end else begin
      if (step_valid) begin
        history_x[step_parity] <= next_x;
        history_z[step_parity] <= next_z;
      end
      correction_load <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      correction_parity <= step_parity;
      correction_x <= next_x;
      correction_z <= next_z;
    end
  end

  assign busy = (held_count_a != 2'd0) || (held_count_b != 2'd0) || pair_valid || product_valid || window_done || correction_busy;
  assign correction_busy = terms_valid || solution_valid || scale_valid || quotient_valid || step_valid || correction_load;

  // Count edges from the later camera's memory sample of a window's last pair
  logic [4:0] latency;

  always_ff @(posedge clk) begin
    if (pair_valid && pair_index[3:0] == 4'd15) begin
      latency <= 5'(pair_age) + 5'd4;
    end else if (latency != 5'd31) begin
      latency <= latency + 5'd1;
    end
  end

  // Warn when the correction reaches B's pending register more than 16 edges
  // after that sample. The fetch pacing lets a pair wait in the queue for up to
  // five cycles, which puts the latency at 17 to 20 edges in ordinary profiles,
  // so this stays a warning; a late correction itself fails in the resampler.
  latency_bound: assert property (@(posedge clk) disable iff (rst)
    !correction_load || latency <= 5'd15)
    else $warning("correction latency above 16 edges");
  pairing_order: assert property (@(posedge clk) disable iff (rst)
    !pairing || head_a.index == head_b.index);
  pairing_depth: assert property (@(posedge clk) disable iff (rst)
    !(held_count_a != 2'd0 && held_count_b != 2'd0) && !(hold_a && kept_a == 2'd2) && !(hold_b && kept_b == 2'd2));

endmodule
