// Camera input stage

module profile_input (
  input  logic        clk,
  input  logic        rst,

  // Camera stream
  input  logic        cam_valid,
  input  logic [39:0] cam_data,
  output logic        cam_ready_raw,

  // Point buffer state
  input  logic        write_bank_free,

  // Pitch setting
  input  logic [11:0] pitch,

  // Column into calibration
  output logic        column_valid,
  output logic [9:0]  column_index,
  output logic [39:0] column_data,
  output logic [11:0] column_pitch,

  // Profile events
  output logic        profile_admit,
  output logic        profile_complete,
  output logic        profile_abandon,
  output logic [7:0]  profile_number,
  output logic        framing_error,
  output logic        stray_word
);

  logic [39:0] head_word;
  logic [39:0] tail_word;
  logic        head_valid;
  logic        tail_valid;
  logic        take_word;
  logic [9:0]  column_count;
  logic        active;
  logic        start_of_profile;
  logic        outside;
  logic        admit;
  logic        column;
  logic        abandon;
  logic        send_column;
  logic        remove_head;

  // Accept a word while the buffer has room
  assign cam_ready_raw = !tail_valid;
  assign take_word = cam_valid && cam_ready_raw;

  // Apply the head rule
  // A profile is open while the column count is past column 0, so the count
  // also serves as the Idle and Active state.
  assign active = column_count != 10'd0;
  assign start_of_profile = head_word[36];
  assign outside = head_valid && !active && !start_of_profile;
  assign admit = head_valid && !active && start_of_profile && write_bank_free;
  assign column = head_valid && active && !start_of_profile;
  assign abandon = head_valid && active && start_of_profile;
  assign send_column = admit || column;
  assign remove_head = send_column || outside;

  // Move the buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid && !remove_head) || tail_valid || take_word;
      tail_valid <= (tail_valid && !remove_head) || (take_word && head_valid && !remove_head);
    end
  end

  always_ff @(posedge clk) begin
    if (remove_head || !head_valid) begin
      head_word <= tail_valid ? tail_word : cam_data;
    end
    if (take_word) begin
      tail_word <= cam_data;
    end
  end

  // Count the columns and flag the events
  always_ff @(posedge clk) begin
    if (rst) begin
      column_count <= 10'd0;
      column_valid <= 1'b0;
      profile_admit <= 1'b0;
      profile_complete <= 1'b0;
      framing_error <= 1'b0;
      stray_word <= 1'b0;
    end else begin
      if (abandon) begin
        column_count <= 10'd0;
      end else if (send_column) begin
        column_count <= column_count + 10'd1;
      end
      column_valid <= send_column;
      profile_admit <= admit;
      profile_complete <= column && (column_count == 10'd1023);
      framing_error <= abandon;
      stray_word <= outside;
    end
  end

  // A framing error always abandons the open profile
  assign profile_abandon = framing_error;

  // Send the column and gather the profile number
  always_ff @(posedge clk) begin
    if (send_column) begin
      column_index <= column_count;
      column_data <= head_word;
    end
    if (send_column && (column_count < 10'd8)) begin
      profile_number[column_count[2:0]] <= head_word[39];
    end
  end

  // Copy the pitch for the admitted profile
  // The next admission comes at least one edge after the last column is sent,
  // so calibration takes every column's pitch from here in its first stage.
  always_ff @(posedge clk) begin
    if (admit) begin
      column_pitch <= pitch;
    end
  end

endmodule
