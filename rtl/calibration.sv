// Column calibration

module calibration (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // Column from the input stage
  input  logic        column_valid,
  input  logic [9:0]  column_index,
  input  logic [39:0] column_data,
  input  logic [11:0] column_pitch,

  // Register port access
  input  logic        access_request,
  input  logic        access_write,
  input  logic [9:0]  access_column,
  input  logic [63:0] access_wdata,
  output logic        access_done,
  output logic [63:0] access_rdata,

  // Calibrated point
  output logic        point_valid,
  output logic [9:0]  point_index,
  output logic [18:0] point_base,
  output logic [11:0] point_offset,
  output logic [15:0] point_z,
  output logic [3:0]  point_confidence,

  output logic        busy
);

  localparam int Z_ORDER = pfu_pkg::Z_ORDER;
  localparam int STEPS = (Z_ORDER > 2) ? Z_ORDER : 2;
  localparam int LAST_STAGE = 2 * STEPS + 1;

  // Accumulator widths
  // The coefficient formats bound the X sum to -4,096..4,053 and the Z sum to
  // -131,072..193,916 for every row, so 13 and 19 bits hold them exactly.
  localparam int X_SUM_WIDTH = 13;
  localparam int Z_SUM_WIDTH = 19;

  // Coefficient word fields
  localparam int X_LSB [3] = '{0, 11, 20};
  localparam int X_FIELD_WIDTH [3] = '{11, 9, 6};
  localparam int X_SCALE [3] = '{0, 3, 5};
  localparam int Z_LSB [4] = '{26, 42, 52, 59};
  localparam int Z_FIELD_WIDTH [4] = '{16, 10, 7, 5};
  localparam int Z_SCALE [4] = '{0, 7, 9, 11};

  logic        stream_even;
  logic        stream_odd;
  logic        access_open;
  logic        access_even;
  logic        access_odd;
  logic        access_sampled;
  logic        access_from_odd;
  logic [63:0] even_word;
  logic [63:0] odd_word;
  logic [63:0] coefficient_word;

  logic [LAST_STAGE:1] valid_stage;
  logic [9:0]          index_stage [1:LAST_STAGE];
  logic [3:0]          confidence_stage [1:LAST_STAGE];
  logic [11:0]         pitch_stage [1:LAST_STAGE];
  logic [15:0]         row_stage [1:2*STEPS];

  logic signed [5:0]   confidence_difference;
  logic [3:0]          confidence;

  logic signed [X_SUM_WIDTH-1:0] x_term [STEPS+1];
  logic signed [X_SUM_WIDTH-1:0] x_sum [STEPS+1];
  logic signed [Z_SUM_WIDTH-1:0] z_term [STEPS+1];
  logic signed [Z_SUM_WIDTH-1:0] z_sum [STEPS+1];
  logic [11:0]                   x_offset;
  logic [15:0]                   z_value;

  // Share the memories between stream and register port
  // The column register of the input stage is the stream's memory input
  // register, so a column that leaves the buffer at edge n is sampled at n+1.
  // An access takes a memory in any cycle in which the stream does not.
  assign stream_even = column_valid && !column_index[0];
  assign stream_odd = column_valid && column_index[0];
  assign access_open = access_request && !access_sampled && !access_done;
  assign access_even = access_open && !access_column[0] && !stream_even;
  assign access_odd = access_open && access_column[0] && !stream_odd;

  sram_512x64 u_coeff_even (
    .clk(clk),
    .enable((stream_even || access_even) && !test_mode),
    .write(access_even && access_write),
    .address(stream_even ? column_index[9:1] : access_column[9:1]),
    .write_data(access_wdata),
    .read_data(even_word)
  );

  sram_512x64 u_coeff_odd (
    .clk(clk),
    .enable((stream_odd || access_odd) && !test_mode),
    .write(access_odd && access_write),
    .address(stream_odd ? column_index[9:1] : access_column[9:1]),
    .write_data(access_wdata),
    .read_data(odd_word)
  );

  // Return the access
  always_ff @(posedge clk) begin
    if (rst) begin
      access_sampled <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_sampled <= access_even || access_odd;
      access_done <= access_sampled;
    end
  end

  // Note the memory that the access takes
  // The column stays put through the access, so its parity is kept here
  // rather than fetched again from the register bank, across the block.
  always_ff @(posedge clk) begin
    if (access_even || access_odd) begin
      access_from_odd <= access_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (access_sampled) begin
      access_rdata <= access_from_odd ? odd_word : even_word;
    end
  end

  // Form the confidence
  assign confidence_difference = 6'(column_data[27:23]) - 6'(column_data[35:32]);

  always_comb begin
    if (!column_data[37] || column_data[38]) begin
      confidence = 4'd0;
    end else if (confidence_difference < 6'sd1) begin
      confidence = 4'd1;
    end else if (confidence_difference > 6'sd15) begin
      confidence = 4'd15;
    end else begin
      confidence = confidence_difference[3:0];
    end
  end

  // Carry the column through the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LAST_STAGE-1:1], column_valid};
    end
  end

  always_ff @(posedge clk) begin
    index_stage[1] <= column_index;
    confidence_stage[1] <= confidence;
    pitch_stage[1] <= column_pitch;
    row_stage[1] <= column_data[15:0];
    for (int stage = 2; stage <= LAST_STAGE; stage++) begin
      index_stage[stage] <= index_stage[stage-1];
      confidence_stage[stage] <= confidence_stage[stage-1];
      pitch_stage[stage] <= pitch_stage[stage-1];
    end
    for (int stage = 2; stage <= 2 * STEPS; stage++) begin
      row_stage[stage] <= row_stage[stage-1];
    end
  end

  // Pick the column's coefficient word
  assign coefficient_word = index_stage[1][0] ? odd_word : even_word;

  // Delay each coefficient to its Horner step
  // Coefficient k is added in the step that ends at stage 2*STEPS+2-2k, and the
  // leading one is multiplied in the first step. Coefficients above the order
  // of a polynomial are zero, so every polynomial takes STEPS steps.
  for (genvar k = 0; k <= STEPS; k++) begin : g_x_term
    if (k > 2) begin : g_zero
      assign x_term[k] = '0;
    end else begin : g_line
      localparam int DELAY = (k == STEPS) ? 0 : 2 * STEPS - 1 - 2 * k;
      logic [X_FIELD_WIDTH[k]-1:0] field_line [DELAY+1];

      always_ff @(posedge clk) begin
        field_line[0] <= coefficient_word[X_LSB[k] +: X_FIELD_WIDTH[k]];
        for (int stage = 1; stage <= DELAY; stage++) begin
          field_line[stage] <= field_line[stage-1];
        end
      end

      assign x_term[k] = X_SUM_WIDTH'(signed'(field_line[DELAY])) <<< X_SCALE[k];
    end
  end

  for (genvar k = 0; k <= STEPS; k++) begin : g_z_term
    if (k > Z_ORDER) begin : g_zero
      assign z_term[k] = '0;
    end else begin : g_line
      // The leading coefficient below the last step takes one stage more
      // in place of its step's sum register.
      localparam int DELAY = (k == STEPS) ? 0 : 2 * STEPS - 1 - 2 * k + ((k == Z_ORDER) ? 1 : 0);
      logic [Z_FIELD_WIDTH[k]-1:0] field_line [DELAY+1];

      always_ff @(posedge clk) begin
        field_line[0] <= coefficient_word[Z_LSB[k] +: Z_FIELD_WIDTH[k]];
        for (int stage = 1; stage <= DELAY; stage++) begin
          field_line[stage] <= field_line[stage-1];
        end
      end

      // z0 is unsigned, the others are signed
      if (k == 0) begin : g_unsigned
        assign z_term[k] = Z_SUM_WIDTH'(field_line[DELAY]);
      end else begin : g_signed
        assign z_term[k] = Z_SUM_WIDTH'(signed'(field_line[DELAY])) <<< Z_SCALE[k];
      end
    end
  end

  // Run Horner's rule, a multiply and an add for each step
  assign x_sum[STEPS] = x_term[STEPS];
  assign z_sum[STEPS] = z_term[STEPS];

  for (genvar k = 0; k < STEPS; k++) begin : g_step
    logic signed [X_SUM_WIDTH+15:0] x_full_product;
    logic signed [X_SUM_WIDTH-1:0]  x_product;
    logic signed [X_SUM_WIDTH-1:0]  x_step_sum;
    logic signed [Z_SUM_WIDTH-1:0]  z_step_sum;

    // Multiply by the row and round toward minus infinity
    assign x_full_product = x_sum[k+1] * signed'({1'b0, row_stage[2*STEPS-2*k]});

    always_ff @(posedge clk) begin
      x_product <= x_full_product[X_SUM_WIDTH+15:16];
    end

    // Add the next coefficient, into the point register for the last step
    if (k > 0) begin : g_x_register
      always_ff @(posedge clk) begin
        x_step_sum <= x_product + x_term[k];
      end
    end else begin : g_x_last
      assign x_step_sum = x_product + x_term[k];
    end

    // Run the Z steps from its leading coefficient on
    // From Z_ORDER on the sum into a step is zero, so the step at Z_ORDER
    // only passes its coefficient on, which its term's line already delays
    // by the step's cycle.
    if (k < Z_ORDER) begin : g_z_multiply
      logic signed [Z_SUM_WIDTH+15:0] z_full_product;
      logic signed [Z_SUM_WIDTH-1:0]  z_product;

      assign z_full_product = z_sum[k+1] * signed'({1'b0, row_stage[2*STEPS-2*k]});

      always_ff @(posedge clk) begin
        z_product <= z_full_product[Z_SUM_WIDTH+15:16];
      end

      if (k > 0) begin : g_register
        always_ff @(posedge clk) begin
          z_step_sum <= z_product + z_term[k];
        end
      end else begin : g_last
        assign z_step_sum = z_product + z_term[k];
      end
    end else if (k == Z_ORDER) begin : g_z_lead
      assign z_step_sum = z_term[k];
    end else begin : g_z_zero
      assign z_step_sum = '0;
    end

    assign x_sum[k] = x_step_sum;
    assign z_sum[k] = z_step_sum;
  end

  // Clamp the X offset and Z
  always_comb begin
    if (x_sum[0] < -13'sd2048) begin
      x_offset = 12'h800;
    end else if (x_sum[0] > 13'sd2047) begin
      x_offset = 12'h7FF;
    end else begin
      x_offset = x_sum[0][11:0];
    end
  end

  always_comb begin
    if (z_sum[0] < 0) begin
      z_value = 16'h0000;
    end else if (z_sum[0] > 19'sd65535) begin
      z_value = 16'hFFFF;
    end else begin
      z_value = z_sum[0][15:0];
    end
  end

  // Scale the column index by the pitch
  logic [21:0] base_product;

  assign base_product = index_stage[LAST_STAGE] * pitch_stage[LAST_STAGE];

  // Register the point
  always_ff @(posedge clk) begin
    if (rst) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= valid_stage[LAST_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    point_index <= index_stage[LAST_STAGE];
    point_base <= base_product[21:3];
    point_offset <= x_offset;
    point_z <= z_value;
    point_confidence <= confidence_stage[LAST_STAGE];
  end

  assign busy = (valid_stage != '0) || point_valid || access_request;

  // An access waits at most one cycle for its memory
  access_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !$past(access_open && !access_even && !access_odd && !rst) || access_even || access_odd);

endmodule
