// Profile fusion unit

module pfu
  import pfu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Camera streams
  input  logic        cam_a_valid,
  input  logic [39:0] cam_a_data,
  output logic        cam_a_ready,
  input  logic        cam_b_valid,
  input  logic [39:0] cam_b_data,
  output logic        cam_b_ready,

  // Fused stream
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_ready,

  // Register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Number of edges the front-end clock runs on after its last sign of work
  localparam logic [2:0] FRONT_HOLD = 3'd4;

  // Core reset
  logic rst;

  reset_synchronizer u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(rst)
  );

  // Register port reset
  logic reg_rst;

  reset_synchronizer #(
    .ASYNC_ASSERT(1'b1)
  ) u_port_reset (
    .clk(reg_clk),
    .reset_n(reg_rst_n),
    .test_mode(test_mode),
    .reset(reg_rst)
  );

  // Root clock gates
  logic front_enable_a;
  logic front_enable_b;
  logic resampler_enable_a;
  logic resampler_enable_b;
  logic back_end_enable;
  logic front_clock_a;
  logic front_clock_b;
  logic resampler_clock_a;
  logic resampler_clock_b;
  logic back_end_clock;

  clock_gate u_gate_front_a (
    .clk(clk),
    .enable(front_enable_a),
    .test_enable(test_mode),
    .gated_clk(front_clock_a)
  );

  clock_gate u_gate_front_b (
    .clk(clk),
    .enable(front_enable_b),
    .test_enable(test_mode),
    .gated_clk(front_clock_b)
  );

  clock_gate u_gate_resampler_a (
    .clk(clk),
    .enable(resampler_enable_a),
    .test_enable(test_mode),
    .gated_clk(resampler_clock_a)
  );

  clock_gate u_gate_resampler_b (
    .clk(clk),
    .enable(resampler_enable_b),
    .test_enable(test_mode),
    .gated_clk(resampler_clock_b)
  );

  clock_gate u_gate_back_end (
    .clk(clk),
    .enable(back_end_enable),
    .test_enable(test_mode),
    .gated_clk(back_end_clock)
  );

  // Camera A front end
  logic        cam_ready_raw_a;
  logic        column_valid_a;
  logic [9:0]  column_index_a;
  logic [39:0] column_data_a;
  logic [11:0] column_pitch_a;
  logic        profile_admit_a;
  logic        profile_complete_a;
  logic        profile_abandon_a;
  logic [7:0]  profile_number_a;
  logic        framing_error_a;
  logic        stray_word_a;
  logic        write_bank_free_a;
  logic        access_request_a;
  logic        access_done_a;
  logic [63:0] access_rdata_a;
  logic        calibrated_valid_a;
  logic [9:0]  calibrated_index_a;
  logic [18:0] calibrated_base_a;
  logic [11:0] calibrated_offset_a;
  logic [15:0] calibrated_z_a;
  logic [3:0]  calibrated_confidence_a;
  logic        calibration_busy_a;
  logic        read_complete_a;
  logic [7:0]  read_number_a;
  logic [10:0] read_entry_count_a;
  logic [X_WIDTH-1:0] read_first_x_a;
  logic [1:0]  bank_status_a;

  // Camera B front end
  logic        cam_ready_raw_b;
  logic        column_valid_b;
  logic [9:0]  column_index_b;
  logic [39:0] column_data_b;
  logic [11:0] column_pitch_b;
  logic        profile_admit_b;
  logic        profile_complete_b;
  logic        profile_abandon_b;
  logic [7:0]  profile_number_b;
  logic        framing_error_b;
  logic        stray_word_b;
  logic        write_bank_free_b;
  logic        access_request_b;
  logic        access_done_b;
  logic [63:0] access_rdata_b;
  logic        calibrated_valid_b;
  logic [9:0]  calibrated_index_b;
  logic [18:0] calibrated_base_b;
  logic [11:0] calibrated_offset_b;
  logic [15:0] calibrated_z_b;
  logic [3:0]  calibrated_confidence_b;
  logic        calibration_busy_b;
  logic        read_complete_b;
  logic [7:0]  read_number_b;
  logic [10:0] read_entry_count_b;
  logic [X_WIDTH-1:0] read_first_x_b;
  logic [1:0]  bank_status_b;

  // Shared calibration access
  logic        access_write;
  logic [9:0]  access_column;
  logic [63:0] access_wdata;

  // Resamplers
  logic        start;
  logic        drop_a;
  logic        drop_b;
  logic [10:0] grid_index_a;
  logic [10:0] grid_index_b;
  logic        running_a;
  logic        running_b;
  logic        finished_a;
  logic        finished_b;
  logic        emitted_a;
  logic        emitted_b;
  logic        credit_ok_a;
  logic        credit_ok_b;
  logic        fetch_valid_a;
  logic        fetch_valid_b;
  logic [9:0]  fetch_pair_a;
  logic [9:0]  fetch_pair_b;
  logic        pair_valid_a;
  logic        pair_valid_b;
  logic [9:0]  pair_index_a;
  logic [9:0]  pair_index_b;
  logic [31:0] pair_low_word_a;
  logic [31:0] pair_low_word_b;
  logic [31:0] pair_high_word_a;
  logic [31:0] pair_high_word_b;
  logic        point_valid_a;
  logic        point_valid_b;
  logic [9:0]  point_index_a;
  logic [9:0]  point_index_b;
  logic [19:0] point_z_a;
  logic [19:0] point_z_b;
  logic [11:0] point_slope_a;
  logic [11:0] point_slope_b;
  logic [3:0]  point_weight_a;
  logic [3:0]  point_weight_b;
  logic        point_usable_a;
  logic        point_usable_b;
  logic [3:0]  point_age_a;
  logic [3:0]  point_age_b;
  logic        resampler_busy_a;
  logic        resampler_busy_b;
  logic [15:0] active_x;
  logic [19:0] active_z;
  logic [15:0] unused_active_x;
  logic [19:0] unused_active_z;

  // Estimator and fusion
  logic        correction_load;
  logic        correction_parity;
  logic [15:0] correction_x;
  logic [19:0] correction_z;
  logic        estimator_busy;
  logic        correction_busy;
  logic        fused_valid;
  logic [9:0]  fused_index;
  logic [24:0] fused_sum;
  logic [4:0]  fused_total;
  logic        fused_usable_a;
  logic        fused_usable_b;
  logic        word_valid;
  logic [31:0] word;
  logic        fusion_busy;
  logic        out_valid_raw;

  // Settings
  logic        est_enable;
  logic [11:0] pitch_a;
  logic [11:0] pitch_b;
  logic [11:0] max_gap;
  logic [10:0] max_slope;
  logic [4:0]  min_points;
  logic [15:0] det_min;

  // Register port crossing
  logic        request_level;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic        acknowledge_level;
  logic [31:0] read_data;

  // Compute the clock enables one cycle ahead
  // A column, a bank event or a calibration access keeps the front end awake
  // for FRONT_HOLD more edges, which covers the buffer's write registers and
  // lets a held head be admitted once a bank is freed.
  logic       stream_event_a;
  logic       stream_event_b;
  logic       stream_active_a;
  logic       stream_active_b;
  logic       start_possible;
  logic [2:0] front_hold_a;
  logic [2:0] front_hold_b;

  always_comb begin
    stream_event_a = cam_a_valid || !cam_ready_raw_a || column_valid_a || calibration_busy_a || finished_a || drop_a || start;
    stream_event_b = cam_b_valid || !cam_ready_raw_b || column_valid_b || calibration_busy_b || finished_b || drop_b || start;
    stream_active_a = stream_event_a || (front_hold_a != 3'd0);
    stream_active_b = stream_event_b || (front_hold_b != 3'd0);
    start_possible = (read_complete_a || stream_active_a) && (read_complete_b || stream_active_b);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_hold_a <= FRONT_HOLD;
      front_hold_b <= FRONT_HOLD;
      front_enable_a <= 1'b1;
      front_enable_b <= 1'b1;
      resampler_enable_a <= 1'b1;
      resampler_enable_b <= 1'b1;
      back_end_enable <= 1'b1;
    end else begin
      if (stream_event_a) begin
        front_hold_a <= FRONT_HOLD;
      end else if (front_hold_a != 3'd0) begin
        front_hold_a <= front_hold_a - 3'd1;
      end
      if (stream_event_b) begin
        front_hold_b <= FRONT_HOLD;
      end else if (front_hold_b != 3'd0) begin
        front_hold_b <= front_hold_b - 3'd1;
      end
      front_enable_a <= stream_active_a || resampler_busy_a || start_possible;
      front_enable_b <= stream_active_b || resampler_busy_b || start_possible;
      resampler_enable_a <= resampler_busy_a || start_possible;
      resampler_enable_b <= resampler_busy_b || start_possible || correction_busy;
      back_end_enable <= resampler_busy_a || resampler_busy_b || estimator_busy || fusion_busy || start_possible;
    end
  end

  // Camera A
  profile_input u_input_a (
    .clk(clk),
    .rst(rst),
    .cam_valid(cam_a_valid),
    .cam_data(cam_a_data),
    .cam_ready_raw(cam_ready_raw_a),
    .write_bank_free(write_bank_free_a),
    .pitch(pitch_a),
    .column_valid(column_valid_a),
    .column_index(column_index_a),
    .column_data(column_data_a),
    .column_pitch(column_pitch_a),
    .profile_admit(profile_admit_a),
    .profile_complete(profile_complete_a),
    .profile_abandon(profile_abandon_a),
    .profile_number(profile_number_a),
    .framing_error(framing_error_a),
    .stray_word(stray_word_a)
  );

  calibration u_calibration_a (
    .clk(front_clock_a),
    .rst(rst),
    .test_mode(test_mode),
    .column_valid(column_valid_a),
    .column_index(column_index_a),
    .column_data(column_data_a),
    .column_pitch(column_pitch_a),
    .access_request(access_request_a),
    .access_write(access_write),
    .access_column(access_column),
    .access_wdata(access_wdata),
    .access_done(access_done_a),
    .access_rdata(access_rdata_a),
    .point_valid(calibrated_valid_a),
    .point_index(calibrated_index_a),
    .point_base(calibrated_base_a),
    .point_offset(calibrated_offset_a),
    .point_z(calibrated_z_a),
    .point_confidence(calibrated_confidence_a),
    .busy(calibration_busy_a)
  );

  point_buffer u_buffer_a (
    .clk(front_clock_a),
    .rst(rst),
    .test_mode(test_mode),
    .point_valid(calibrated_valid_a),
    .point_index(calibrated_index_a),
    .point_base(calibrated_base_a),
    .point_offset(calibrated_offset_a),
    .point_z(calibrated_z_a),
    .point_confidence(calibrated_confidence_a),
    .profile_admit(profile_admit_a),
    .profile_complete(profile_complete_a),
    .profile_abandon(profile_abandon_a),
    .profile_number(profile_number_a),
    .write_bank_free(write_bank_free_a),
    .read_bank_complete(read_complete_a),
    .read_profile_number(read_number_a),
    .read_entry_count(read_entry_count_a),
    .read_first_x(read_first_x_a),
    .read_start(start),
    .read_release(finished_a),
    .read_drop(drop_a),
    .fetch_valid(fetch_valid_a),
    .fetch_pair(fetch_pair_a),
    .pair_valid(pair_valid_a),
    .pair_index(pair_index_a),
    .pair_low_word(pair_low_word_a),
    .pair_high_word(pair_high_word_a),
    .bank_complete_status(bank_status_a)
  );

  resampler #(
    .IS_B(1'b0)
  ) u_resampler_a (
    .clk(resampler_clock_a),
    .rst(rst),
    .test_mode(test_mode),
    .start(start),
    .entry_count(read_entry_count_a),
    .first_x(read_first_x_a),
    .max_gap(max_gap),
    .max_slope(max_slope),
    .other_index(grid_index_b),
    .credit_ok(credit_ok_a),
    .grid_index(grid_index_a),
    .running(running_a),
    .finished(finished_a),
    .emitted(emitted_a),
    .fetch_valid(fetch_valid_a),
    .fetch_pair(fetch_pair_a),
    .pair_valid(pair_valid_a),
    .pair_index(pair_index_a),
    .pair_low_word(pair_low_word_a),
    .pair_high_word(pair_high_word_a),
    .correction_load(1'b0),
    .correction_parity(1'b0),
    .correction_x(16'd0),
    .correction_z(20'd0),
    .active_x(unused_active_x),
    .active_z(unused_active_z),
    .point_valid(point_valid_a),
    .point_index(point_index_a),
    .point_z(point_z_a),
    .point_slope(point_slope_a),
    .point_weight(point_weight_a),
    .point_usable(point_usable_a),
    .point_age(point_age_a),
    .busy(resampler_busy_a)
  );

  // Camera B
  profile_input u_input_b (
    .clk(clk),
    .rst(rst),
    .cam_valid(cam_b_valid),
    .cam_data(cam_b_data),
    .cam_ready_raw(cam_ready_raw_b),
    .write_bank_free(write_bank_free_b),
    .pitch(pitch_b),
    .column_valid(column_valid_b),
    .column_index(column_index_b),
    .column_data(column_data_b),
    .column_pitch(column_pitch_b),
    .profile_admit(profile_admit_b),
    .profile_complete(profile_complete_b),
    .profile_abandon(profile_abandon_b),
    .profile_number(profile_number_b),
    .framing_error(framing_error_b),
    .stray_word(stray_word_b)
  );

  calibration u_calibration_b (
    .clk(front_clock_b),
    .rst(rst),
    .test_mode(test_mode),
    .column_valid(column_valid_b),
    .column_index(column_index_b),
    .column_data(column_data_b),
    .column_pitch(column_pitch_b),
    .access_request(access_request_b),
    .access_write(access_write),
    .access_column(access_column),
    .access_wdata(access_wdata),
    .access_done(access_done_b),
    .access_rdata(access_rdata_b),
    .point_valid(calibrated_valid_b),
    .point_index(calibrated_index_b),
    .point_base(calibrated_base_b),
    .point_offset(calibrated_offset_b),
    .point_z(calibrated_z_b),
    .point_confidence(calibrated_confidence_b),
    .busy(calibration_busy_b)
  );

  point_buffer u_buffer_b (
    .clk(front_clock_b),
    .rst(rst),
    .test_mode(test_mode),
    .point_valid(calibrated_valid_b),
    .point_index(calibrated_index_b),
    .point_base(calibrated_base_b),
    .point_offset(calibrated_offset_b),
    .point_z(calibrated_z_b),
    .point_confidence(calibrated_confidence_b),
    .profile_admit(profile_admit_b),
    .profile_complete(profile_complete_b),
    .profile_abandon(profile_abandon_b),
    .profile_number(profile_number_b),
    .write_bank_free(write_bank_free_b),
    .read_bank_complete(read_complete_b),
    .read_profile_number(read_number_b),
    .read_entry_count(read_entry_count_b),
    .read_first_x(read_first_x_b),
    .read_start(start),
    .read_release(finished_b),
    .read_drop(drop_b),
    .fetch_valid(fetch_valid_b),
    .fetch_pair(fetch_pair_b),
    .pair_valid(pair_valid_b),
    .pair_index(pair_index_b),
    .pair_low_word(pair_low_word_b),
    .pair_high_word(pair_high_word_b),
    .bank_complete_status(bank_status_b)
  );

  resampler #(
    .IS_B(1'b1)
  ) u_resampler_b (
    .clk(resampler_clock_b),
    .rst(rst),
    .test_mode(test_mode),
    .start(start),
    .entry_count(read_entry_count_b),
    .first_x(read_first_x_b),
    .max_gap(max_gap),
    .max_slope(max_slope),
    .other_index(grid_index_a),
    .credit_ok(credit_ok_b),
    .grid_index(grid_index_b),
    .running(running_b),
    .finished(finished_b),
    .emitted(emitted_b),
    .fetch_valid(fetch_valid_b),
    .fetch_pair(fetch_pair_b),
    .pair_valid(pair_valid_b),
    .pair_index(pair_index_b),
    .pair_low_word(pair_low_word_b),
    .pair_high_word(pair_high_word_b),
    .correction_load(correction_load),
    .correction_parity(correction_parity),
    .correction_x(correction_x),
    .correction_z(correction_z),
    .active_x(active_x),
    .active_z(active_z),
    .point_valid(point_valid_b),
    .point_index(point_index_b),
    .point_z(point_z_b),
    .point_slope(point_slope_b),
    .point_weight(point_weight_b),
    .point_usable(point_usable_b),
    .point_age(point_age_b),
    .busy(resampler_busy_b)
  );

  // Back end
  alignment_estimator u_estimator (
    .clk(back_end_clock),
    .rst(rst),
    .test_mode(test_mode),
    .complete_a(read_complete_a),
    .complete_b(read_complete_b),
    .number_a(read_number_a),
    .number_b(read_number_b),
    .running_a(running_a),
    .running_b(running_b),
    .start(start),
    .drop_a(drop_a),
    .drop_b(drop_b),
    .est_enable(est_enable),
    .min_points(min_points),
    .det_min(det_min),
    .point_valid_a(point_valid_a),
    .point_index_a(point_index_a),
    .point_z_a(point_z_a),
    .point_weight_a(point_weight_a),
    .point_usable_a(point_usable_a),
    .point_age_a(point_age_a),
    .point_valid_b(point_valid_b),
    .point_index_b(point_index_b),
    .point_z_b(point_z_b),
    .point_slope_b(point_slope_b),
    .point_weight_b(point_weight_b),
    .point_usable_b(point_usable_b),
    .point_age_b(point_age_b),
    .pair_valid(fused_valid),
    .pair_index(fused_index),
    .weighted_sum(fused_sum),
    .weight_total(fused_total),
    .usable_a(fused_usable_a),
    .usable_b(fused_usable_b),
    .correction_load(correction_load),
    .correction_parity(correction_parity),
    .correction_x(correction_x),
    .correction_z(correction_z),
    .busy(estimator_busy),
    .correction_busy(correction_busy)
  );

  fusion u_fusion (
    .clk(back_end_clock),
    .rst(rst),
    .pair_valid(fused_valid),
    .pair_index(fused_index),
    .weighted_sum(fused_sum),
    .weight_total(fused_total),
    .usable_a(fused_usable_a),
    .usable_b(fused_usable_b),
    .word_valid(word_valid),
    .word(word),
    .busy(fusion_busy)
  );

  output_stage u_output (
    .clk(clk),
    .write_clk(back_end_clock),
    .rst(rst),
    .word_valid(word_valid),
    .word(word),
    .emitted_a(emitted_a),
    .emitted_b(emitted_b),
    .credit_ok_a(credit_ok_a),
    .credit_ok_b(credit_ok_b),
    .out_ready(out_ready),
    .out_valid_raw(out_valid_raw),
    .out_data(out_data)
  );

  // Register port
  register_port u_register_port (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .held_write(held_write),
    .held_address(held_address),
    .held_wdata(held_wdata),
    .acknowledge_level(acknowledge_level),
    .read_data(read_data)
  );

  register_bank u_register_bank (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .request_level(request_level),
    .held_write(held_write),
    .held_address(held_address),
    .held_wdata(held_wdata),
    .acknowledge_level(acknowledge_level),
    .read_data(read_data),
    .est_enable(est_enable),
    .pitch_a(pitch_a),
    .pitch_b(pitch_b),
    .max_gap(max_gap),
    .max_slope(max_slope),
    .min_points(min_points),
    .det_min(det_min),
    .framing_error_a(framing_error_a),
    .framing_error_b(framing_error_b),
    .stray_word_a(stray_word_a),
    .stray_word_b(stray_word_b),
    .drop_a(drop_a),
    .drop_b(drop_b),
    .start(start),
    .running_a(running_a),
    .running_b(running_b),
    .bank_complete_status_a(bank_status_a),
    .bank_complete_status_b(bank_status_b),
    .correction_x(active_x),
    .correction_z(active_z),
    .access_request_a(access_request_a),
    .access_request_b(access_request_b),
    .access_write(access_write),
    .access_column(access_column),
    .access_wdata(access_wdata),
    .access_done_a(access_done_a),
    .access_done_b(access_done_b),
    .access_rdata_a(access_rdata_a),
    .access_rdata_b(access_rdata_b)
  );

  // Gate the stream handshakes with the raw reset
  assign cam_a_ready = cam_ready_raw_a && rst_n && !rst;
  assign cam_b_ready = cam_ready_raw_b && rst_n && !rst;
  assign out_valid = out_valid_raw && rst_n && !rst;

  // Scan chains are stitched after the floorplan
  assign scan_out = 8'd0;

endmodule
