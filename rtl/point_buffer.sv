// Calibrated point buffer

module point_buffer
  import pfu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // Calibrated points
  input  logic        point_valid,
  input  logic [9:0]  point_index,
  input  logic [18:0] point_base,
  input  logic [11:0] point_offset,
  input  logic [15:0] point_z,
  input  logic [3:0]  point_confidence,

  // Profile events from the input stage
  input  logic        profile_admit,
  input  logic        profile_complete,
  input  logic        profile_abandon,
  input  logic [7:0]  profile_number,
  output logic        write_bank_free,

  // Read bank
  output logic        read_bank_complete,
  output logic [7:0]  read_profile_number,
  output logic [10:0] read_entry_count,
  output logic [X_WIDTH-1:0] read_first_x,
  input  logic        read_start,
  input  logic        read_release,
  input  logic        read_drop,

  // Pair fetch
  input  logic        fetch_valid,
  input  logic [9:0]  fetch_pair,
  output logic        pair_valid,
  output logic [9:0]  pair_index,
  output logic [31:0] pair_low_word,
  output logic [31:0] pair_high_word,

  output logic [1:0]  bank_complete_status
);

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_WRITING,
    BANK_COMPLETE,
    BANK_READING
  } bank_state_t;

  bank_state_t [1:0] bank_state;
  logic [1:0][7:0] bank_number;
  logic [1:0][10:0] bank_entry_count;
  logic [1:0][X_WIDTH-1:0] bank_first_x;
  logic        write_bank;
  logic        fill_bank;
  logic        point_bank;
  logic        read_bank;

  // Memory input registers, by bank and by even and odd entry
  // The two memories of a bank share the entry register. A memory that the
  // entry does not enable ignores its address.
  logic [1:0][1:0]       memory_enable;
  logic [1:0]            memory_write;
  logic [1:0][9:0]       memory_entry;
  logic [1:0][1:0][8:0]  memory_address;
  logic [1:0][31:0]      write_data;
  logic [1:0][1:0][31:0] memory_read_data;
  logic                  last_column;
  logic                  last_bank;

  logic        fetch_loaded;
  logic        fetch_sampled;
  logic [9:0]  loaded_pair;
  logic [9:0]  sampled_pair;
  logic [31:0] even_word;
  logic [31:0] odd_word;

  // Report the write bank as the input stage's rule sees it
  // The input stage's pulses are registered, so this buffer applies them one
  // edge late. In that cycle the bank of an abandoned profile is already free,
  // and after a completed profile the other bank is already the write bank.
  always_comb begin
    if (profile_abandon) begin
      write_bank_free = 1'b1;
    end else if (profile_complete) begin
      write_bank_free = bank_state[!write_bank] == BANK_FREE;
    end else begin
      write_bank_free = bank_state[write_bank] == BANK_FREE;
    end
  end

  // Tag each point with the bank of its profile
  // Points of a completed profile still arrive after the write bank has moved
  // on, so the bank is taken at column 0 and kept for the rest.
  assign point_bank = (point_index == 10'd0) ? write_bank : fill_bank;

  always_ff @(posedge clk) begin
    if (point_valid && (point_index == 10'd0)) begin
      fill_bank <= write_bank;
    end
  end

  // Write stage
  logic signed [X_WIDTH-1:0] last_x;
  logic [10:0]               entry_count;
  logic                      gap_mark;
  logic                      bank_full;

  logic                      first_column;
  logic signed [X_WIDTH-1:0] column_x;
  logic signed [X_WIDTH-1:0] previous_x;
  logic [10:0]               previous_count;
  logic                      previous_mark;
  logic                      previous_full;
  logic signed [X_WIDTH-1:0] rise;
  logic [X_WIDTH-1:0]        filler_rise;
  logic                      column_valid;
  logic                      fall;
  logic                      climb;
  logic                      long_rise;
  logic                      fits;
  logic                      store;
  logic [10:0]               next_count;
  logic [9:0]                entry_index;
  logic [1:0]                entry_write;
  logic [31:0]               point_entry;
  logic [31:0]               filler_entry;

  // Start from the profile's first column or from the last stored one
  // Column 0 restarts the stage when it gets here rather than at admission,
  // because columns of an abandoned profile can still be ahead of it.
  always_comb begin
    first_column = point_index == 10'd0;
    previous_x = first_column ? X_WIDTH'(-1056) : last_x;
    previous_count = first_column ? 11'd0 : entry_count;
    previous_mark = first_column ? 1'b0 : gap_mark;
    previous_full = first_column ? 1'b0 : bank_full;
  end

  // Form the column X and its rise
  // Both X values lie within -2,048..525,695, so the rise fits X_WIDTH bits.
  always_comb begin
    column_x = signed'(X_WIDTH'(point_base)) + X_WIDTH'(signed'(point_offset));
    rise = column_x - previous_x;
    filler_rise = rise - X_WIDTH'(32);
  end

  // Decide what is stored
  // The first column that does not fit closes the bank for the profile.
  always_comb begin
    column_valid = point_confidence != 4'd0;
    fall = rise < 0;
    climb = rise >= X_WIDTH'(32);
    long_rise = rise > X_WIDTH'(2047);
    if (long_rise) begin
      fits = previous_count < 11'd1023;
    end else begin
      fits = !previous_count[10];
    end
    store = point_valid && column_valid && climb && fits && !previous_full;
    next_count = previous_count + 11'(store) + 11'(store && long_rise);
  end

  // Pack the entries
  // A long rise takes a filler and a point entry, one in each memory.
  always_comb begin
    entry_index = previous_count[9:0];
    point_entry = {point_confidence, previous_mark, long_rise ? 11'd32 : rise[10:0], point_z};
    filler_entry = {11'd0, filler_rise};
    entry_write[0] = store && (long_rise || !entry_index[0]);
    entry_write[1] = store && (long_rise || entry_index[0]);
  end

  // Move the stage on to the next column
  always_ff @(posedge clk) begin
    if (point_valid) begin
      last_x <= store ? column_x : previous_x;
      entry_count <= next_count;
      gap_mark <= !store && (previous_mark || !column_valid || fall);
      bank_full <= previous_full || (column_valid && climb && !fits);
    end
  end

  // Keep the X of entry 0 with its bank
  always_ff @(posedge clk) begin
    if (store && (entry_index == 10'd0)) begin
      bank_first_x[point_bank] <= long_rise ? column_x - X_WIDTH'(32) : column_x;
    end
  end

  // Load the memory input registers
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int half = 0; half < 2; half++) begin
        if (rst) begin
          memory_enable[bank][half] <= 1'b0;
        end else begin
          memory_enable[bank][half] <= (entry_write[half] && (point_bank == bank[0]))
                                    || (fetch_valid && (read_bank == bank[0]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (store && (point_bank == bank[0])) begin
        memory_write[bank] <= 1'b1;
        memory_entry[bank] <= entry_index;
      end else if (fetch_valid && (read_bank == bank[0])) begin
        memory_write[bank] <= 1'b0;
        memory_entry[bank] <= fetch_pair;
      end
    end
    for (int half = 0; half < 2; half++) begin
      if (entry_write[half]) begin
        write_data[half] <= (long_rise && (entry_index[0] == half[0])) ? filler_entry : point_entry;
      end
    end
  end

  // Address the memories from the entry
  // The even memory holds entry p+1 of an odd pair p, so it takes (p+1)/2.
  for (genvar bank = 0; bank < 2; bank++) begin : g_address
    assign memory_address[bank][0] = memory_entry[bank][9:1] + 9'(memory_entry[bank][0]);
    assign memory_address[bank][1] = memory_entry[bank][9:1];
  end

  sram_512x32 u_bank0_even (
    .clk(clk),
    .enable(memory_enable[0][0] && !test_mode),
    .write(memory_write[0]),
    .address(memory_address[0][0]),
    .write_data(write_data[0]),
    .read_data(memory_read_data[0][0])
  );

  sram_512x32 u_bank0_odd (
    .clk(clk),
    .enable(memory_enable[0][1] && !test_mode),
    .write(memory_write[0]),
    .address(memory_address[0][1]),
    .write_data(write_data[1]),
    .read_data(memory_read_data[0][1])
  );

  sram_512x32 u_bank1_even (
    .clk(clk),
    .enable(memory_enable[1][0] && !test_mode),
    .write(memory_write[1]),
    .address(memory_address[1][0]),
    .write_data(write_data[0]),
    .read_data(memory_read_data[1][0])
  );

  sram_512x32 u_bank1_odd (
    .clk(clk),
    .enable(memory_enable[1][1] && !test_mode),
    .write(memory_write[1]),
    .address(memory_address[1][1]),
    .write_data(write_data[1]),
    .read_data(memory_read_data[1][1])
  );

  // Mark column 1,023 as it leaves the write stage, stored or not
  always_ff @(posedge clk) begin
    if (rst) begin
      last_column <= 1'b0;
    end else begin
      last_column <= point_valid && (point_index == 10'd1023);
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid) begin
      last_bank <= point_bank;
    end
  end

  // Step the bank states
  // The read side's pulses act at the edge that ends their cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
      write_bank <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      if (profile_admit) begin
        bank_state[write_bank] <= BANK_WRITING;
      end
      if (profile_abandon) begin
        bank_state[write_bank] <= BANK_FREE;
      end
      if (profile_complete) begin
        write_bank <= !write_bank;
      end
      if (last_column) begin
        bank_state[last_bank] <= BANK_COMPLETE;
      end
      if (read_start) begin
        bank_state[read_bank] <= BANK_READING;
      end
      if (read_release || read_drop) begin
        bank_state[read_bank] <= BANK_FREE;
        read_bank <= !read_bank;
      end
    end
  end

  // Keep the profile number and the entry count with the bank
  always_ff @(posedge clk) begin
    if (profile_complete) begin
      bank_number[write_bank] <= profile_number;
    end
    if (last_column) begin
      bank_entry_count[last_bank] <= entry_count;
    end
  end

  assign read_bank_complete = bank_state[read_bank] == BANK_COMPLETE;
  assign read_profile_number = bank_number[read_bank];
  assign read_entry_count = bank_entry_count[read_bank];
  assign read_first_x = bank_first_x[read_bank];
  assign bank_complete_status = {bank_state[1] == BANK_COMPLETE, bank_state[0] == BANK_COMPLETE};

  // Follow each fetch to the memory outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_loaded <= 1'b0;
      fetch_sampled <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      fetch_loaded <= fetch_valid;
      fetch_sampled <= fetch_loaded;
      pair_valid <= fetch_sampled;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      loaded_pair <= fetch_pair;
    end
    if (fetch_loaded) begin
      sampled_pair <= loaded_pair;
    end
  end

  // Capture the pair beside the memories
  assign even_word = memory_read_data[read_bank][0];
  assign odd_word = memory_read_data[read_bank][1];

  always_ff @(posedge clk) begin
    if (fetch_sampled) begin
      pair_index <= sampled_pair;
      pair_low_word <= sampled_pair[0] ? odd_word : even_word;
      pair_high_word <= sampled_pair[0] ? even_word : odd_word;
    end
  end

  // Keep the two sides of the buffer apart
  write_apart_from_fetch: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(point_valid && fetch_valid && (point_bank == read_bank)));
  start_on_complete: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !read_start || read_bank_complete);
  release_after_reading: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !read_release || (bank_state[read_bank] == BANK_READING));
  drop_on_complete: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !read_drop || read_bank_complete);
  admit_to_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !profile_admit || (bank_state[write_bank] == BANK_FREE));

  // No entry lands past the bank's 1,024
  // Coefficients that were never loaded leave the choice unknown in a
  // four-state run, so only a known store is checked.
  entries_in_bank: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (store !== 1'b1) || (next_count <= 11'(COLUMNS)));

endmodule
