// Register bank, core side

module register_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // Handshake with the register port
  input  logic        request_level,
  input  logic        held_write,
  input  logic [15:0] held_address,
  input  logic [31:0] held_wdata,
  output logic        acknowledge_level,
  output logic [31:0] read_data,

  // Settings
  output logic        est_enable,
  output logic [11:0] pitch_a,
  output logic [11:0] pitch_b,
  output logic [11:0] max_gap,
  output logic [10:0] max_slope,
  output logic [4:0]  min_points,
  output logic [15:0] det_min,

  // Events to count
  input  logic        framing_error_a,
  input  logic        framing_error_b,
  input  logic        stray_word_a,
  input  logic        stray_word_b,
  input  logic        drop_a,
  input  logic        drop_b,
  input  logic        start,

  // Status and correction
  input  logic        running_a,
  input  logic        running_b,
  input  logic [1:0]  bank_complete_status_a,
  input  logic [1:0]  bank_complete_status_b,
  input  logic [15:0] correction_x,
  input  logic [19:0] correction_z,

  // Calibration memory access
  output logic        access_request_a,
  output logic        access_request_b,
  output logic        access_write,
  output logic [9:0]  access_column,
  output logic [63:0] access_wdata,
  input  logic        access_done_a,
  input  logic        access_done_b,
  input  logic [63:0] access_rdata_a,
  input  logic [63:0] access_rdata_b
);

  // Register addresses
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] PROFILE_COUNT_ADDRESS = 16'h000C;
  localparam logic [15:0] ERROR_COUNT_ADDRESS = 16'h0010;
  localparam logic [15:0] PAIR_DROP_COUNT_ADDRESS = 16'h0014;
  localparam logic [15:0] PITCH_A_ADDRESS = 16'h0020;
  localparam logic [15:0] PITCH_B_ADDRESS = 16'h0024;
  localparam logic [15:0] MAX_GAP_ADDRESS = 16'h0028;
  localparam logic [15:0] MAX_SLOPE_ADDRESS = 16'h002C;
  localparam logic [15:0] MIN_POINTS_ADDRESS = 16'h0030;
  localparam logic [15:0] DET_MIN_ADDRESS = 16'h0034;
  localparam logic [15:0] CORRECTION_X_ADDRESS = 16'h0040;
  localparam logic [15:0] CORRECTION_Z_ADDRESS = 16'h0044;
  localparam logic [15:0] COEFF_INDEX_ADDRESS = 16'h0080;
  localparam logic [15:0] COEFF_LOW_ADDRESS = 16'h0084;
  localparam logic [15:0] COEFF_HIGH_ADDRESS = 16'h0088;

  localparam logic [31:0] BLOCK_ID = 32'h5046_0001;

  logic        request_seen;
  logic        take;
  logic        busy;
  logic        taken_write;
  logic [15:2] taken_address;
  logic [31:0] taken_wdata;
  logic        select_coeff_low;
  logic        select_coeff_high;
  logic        memory_access;
  logic        access_waiting;
  logic        access_finished;
  logic        complete;
  logic [63:0] access_rdata;
  logic [31:0] register_value;

  logic [15:0] profile_count;
  logic [7:0]  framing_count_a;
  logic [7:0]  framing_count_b;
  logic [7:0]  stray_count_a;
  logic [7:0]  stray_count_b;
  logic [7:0]  drop_count_a;
  logic [7:0]  drop_count_b;
  logic [10:0] coeff_index;
  logic        repeat_pending;
  logic        taken_repeat;
  logic [9:0]  repeat_column;
  logic [1:0]  settle;
  logic [31:0] staged_low;
  logic [31:0] kept_high;

  function automatic logic [7:0] saturating_increment(input logic [7:0] count, input logic event_seen);
    saturating_increment = (event_seen && (count != 8'hFF)) ? count + 8'd1 : count;
  endfunction

  synchronizer u_request_sync (
    .clk(clk),
    .rst(rst),
    .d(request_level),
    .q(request_seen)
  );

  // Take a request and note whether it repeats the last one
  assign take = request_seen && !acknowledge_level && !busy;

  always_ff @(posedge clk) begin
    if (take) begin
      taken_repeat <= repeat_pending && (held_write == taken_write)
                   && (held_address[15:2] == taken_address) && (held_wdata == taken_wdata);
      taken_write <= held_write;
      taken_address <= held_address[15:2];
      taken_wdata <= held_wdata;
    end
  end

  // Decode the coefficient accesses that reach a memory
  // A COEFF_LOW read fetches the whole word, and a COEFF_HIGH write commits
  // the high half with the staged low half.
  assign select_coeff_low = taken_address == COEFF_LOW_ADDRESS[15:2];
  assign select_coeff_high = taken_address == COEFF_HIGH_ADDRESS[15:2];
  assign memory_access = (select_coeff_low && !taken_write) || (select_coeff_high && taken_write);

  assign access_waiting = access_request_a || access_request_b;
  assign access_finished = (access_request_a && access_done_a) || (access_request_b && access_done_b);
  assign complete = busy && (memory_access ? access_finished : 1'b1);
  assign access_rdata = coeff_index[10] ? access_rdata_b : access_rdata_a;

  assign access_write = taken_write;
  assign access_column = taken_repeat ? repeat_column : coeff_index[9:0];
  assign access_wdata = {taken_wdata, staged_low};

  // Step the handshake and the memory request
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      acknowledge_level <= 1'b0;
      access_request_a <= 1'b0;
      access_request_b <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end
      if (complete) begin
        acknowledge_level <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_level <= 1'b0;
      end
      if (busy && memory_access && !access_waiting) begin
        access_request_a <= !coeff_index[10];
        access_request_b <= coeff_index[10];
      end else if (access_finished) begin
        access_request_a <= 1'b0;
        access_request_b <= 1'b0;
      end
    end
  end

  // Select the read value
  always_comb begin
    case ({taken_address, 2'b00})
      ID_ADDRESS: register_value = BLOCK_ID;
      CONTROL_ADDRESS: register_value = {31'd0, est_enable};
      STATUS_ADDRESS: register_value = {26'd0, bank_complete_status_b, bank_complete_status_a, running_b, running_a};
      PROFILE_COUNT_ADDRESS: register_value = {16'd0, profile_count};
      ERROR_COUNT_ADDRESS: register_value = {stray_count_b, stray_count_a, framing_count_b, framing_count_a};
      PAIR_DROP_COUNT_ADDRESS: register_value = {16'd0, drop_count_b, drop_count_a};
      PITCH_A_ADDRESS: register_value = {20'd0, pitch_a};
      PITCH_B_ADDRESS: register_value = {20'd0, pitch_b};
      MAX_GAP_ADDRESS: register_value = {20'd0, max_gap};
      MAX_SLOPE_ADDRESS: register_value = {21'd0, max_slope};
      MIN_POINTS_ADDRESS: register_value = {27'd0, min_points};
      DET_MIN_ADDRESS: register_value = {16'd0, det_min};
      CORRECTION_X_ADDRESS: register_value = {16'd0, correction_x};
      CORRECTION_Z_ADDRESS: register_value = {12'd0, correction_z};
      COEFF_INDEX_ADDRESS: register_value = {21'd0, coeff_index};
      COEFF_LOW_ADDRESS: register_value = access_rdata[31:0];
      COEFF_HIGH_ADDRESS: register_value = kept_high;
      default: register_value = 32'd0;
    endcase
  end

  // Perform the access
  always_ff @(posedge clk) begin
    if (complete && !taken_write) begin
      read_data <= register_value;
    end
  end

  // Gate the clock of the counts
  // The counts hold through whole profiles, and synthesis leaves their
  // enables ungated, so they get a gate of their own that opens only in
  // reset, during a register access and on a counted event. The gate opens
  // for a superset of the enables below, which still decide every write.
  logic counts_open;
  logic counts_clock;

  assign counts_open = rst || busy || start || framing_error_a || framing_error_b
                    || stray_word_a || stray_word_b || drop_a || drop_b;

  clock_gate u_gate_counts (
    .clk(clk),
    .enable(counts_open),
    .test_enable(test_mode),
    .gated_clk(counts_clock)
  );

  // Write the settings
  always_ff @(posedge clk) begin
    if (rst) begin
      est_enable <= 1'b1;
      pitch_a <= 12'h180;
      pitch_b <= 12'h180;
      max_gap <= 12'h100;
      max_slope <= 11'h7FF;
      min_points <= 5'd8;
      det_min <= 16'h0400;
    end else if (complete && taken_write) begin
      case ({taken_address, 2'b00})
        CONTROL_ADDRESS: est_enable <= taken_wdata[0];
        PITCH_A_ADDRESS: pitch_a <= taken_wdata[11:0];
        PITCH_B_ADDRESS: pitch_b <= taken_wdata[11:0];
        MAX_GAP_ADDRESS: max_gap <= taken_wdata[11:0];
        MAX_SLOPE_ADDRESS: max_slope <= taken_wdata[10:0];
        MIN_POINTS_ADDRESS: min_points <= taken_wdata[4:0];
        DET_MIN_ADDRESS: det_min <= taken_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Count the events
  // A write to a count register clears it, and the clear wins over an event
  // in the same cycle.
  always_ff @(posedge counts_clock) begin
    if (rst) begin
      profile_count <= 16'd0;
      framing_count_a <= 8'd0;
      framing_count_b <= 8'd0;
      stray_count_a <= 8'd0;
      stray_count_b <= 8'd0;
      drop_count_a <= 8'd0;
      drop_count_b <= 8'd0;
    end else begin
      if (start) begin
        profile_count <= profile_count + 16'd1;
      end
      if (complete && taken_write && (taken_address == ERROR_COUNT_ADDRESS[15:2])) begin
        framing_count_a <= 8'd0;
        framing_count_b <= 8'd0;
        stray_count_a <= 8'd0;
        stray_count_b <= 8'd0;
      end else begin
        framing_count_a <= saturating_increment(framing_count_a, framing_error_a);
        framing_count_b <= saturating_increment(framing_count_b, framing_error_b);
        stray_count_a <= saturating_increment(stray_count_a, stray_word_a);
        stray_count_b <= saturating_increment(stray_count_b, stray_word_b);
      end
      if (complete && taken_write && (taken_address == PAIR_DROP_COUNT_ADDRESS[15:2])) begin
        drop_count_a <= 8'd0;
        drop_count_b <= 8'd0;
      end else begin
        drop_count_a <= saturating_increment(drop_count_a, drop_a);
        drop_count_b <= saturating_increment(drop_count_b, drop_b);
      end
    end
  end

  // Trust the synchronized request two edges after a reset
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Index, stage and keep the coefficient halves
  // None of these has a reset. A COEFF_HIGH access moves the column on as it
  // finishes and keeps the column it used until the port drops its request.
  // A core reset before then can leave the request up, so that the core takes
  // the same request again. That repeat reuses the kept column, and the index
  // moves only once.
  always_ff @(posedge clk) begin
    if (complete && taken_write && (taken_address == COEFF_INDEX_ADDRESS[15:2])) begin
      coeff_index <= taken_wdata[10:0];
    end
    if (complete && select_coeff_high && !taken_repeat) begin
      coeff_index[9:0] <= coeff_index[9:0] + 10'd1;
      repeat_column <= coeff_index[9:0];
      repeat_pending <= 1'b1;
    end else if (settle[1] && !request_seen) begin
      repeat_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete && taken_write && select_coeff_low) begin
      staged_low <= taken_wdata;
    end
    if (complete && !taken_write && select_coeff_low) begin
      kept_high <= access_rdata[63:32];
    end
  end

endmodule
