// Profile fusion unit testbench

`timescale 1ns / 1ps

module pfu_tb;

  // Register map
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CONTROL_ADDR = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] PROFILE_COUNT_ADDR = 16'h000C;
  localparam logic [15:0] ERROR_COUNT_ADDR = 16'h0010;
  localparam logic [15:0] PAIR_DROP_COUNT_ADDR = 16'h0014;
  localparam logic [15:0] PITCH_A_ADDR = 16'h0020;
  localparam logic [15:0] PITCH_B_ADDR = 16'h0024;
  localparam logic [15:0] MAX_GAP_ADDR = 16'h0028;
  localparam logic [15:0] MAX_SLOPE_ADDR = 16'h002C;
  localparam logic [15:0] MIN_POINTS_ADDR = 16'h0030;
  localparam logic [15:0] DET_MIN_ADDR = 16'h0034;
  localparam logic [15:0] STEP_BOUND_ADDR = 16'h0038;
  localparam logic [15:0] CORRECTION_X_ADDR = 16'h0040;
  localparam logic [15:0] CORRECTION_Z_ADDR = 16'h0044;
  localparam logic [15:0] COEFF_INDEX_ADDR = 16'h0080;
  localparam logic [15:0] COEFF_LOW_ADDR = 16'h0084;
  localparam logic [15:0] COEFF_HIGH_ADDR = 16'h0088;

  localparam logic [31:0] ID_VALUE = 32'h5046_0001;

  // Settings that rst_n returns to their reset values
  localparam int SETTINGS = 7;
  localparam logic [15:0] SETTING_ADDR [SETTINGS] = '{16'h0004, 16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034};
  localparam logic [31:0] SETTING_MASK [SETTINGS] = '{32'h1, 32'hFFF, 32'hFFF, 32'hFFF, 32'h7FF, 32'h1F, 32'hFFFF};
  localparam logic [31:0] SETTING_RESET [SETTINGS] = '{32'h1, 32'h180, 32'h180, 32'h100, 32'h7FF, 32'h8, 32'h400};

  // Reset lengths at the interface minimum; +core_reset_cycles=N tries another rst_n length
  int core_reset_cycles = 16;
  localparam int PORT_RESET_CYCLES = 3;

  // A core reset long enough that the host finishes one access and raises the next inside it
  localparam int LONG_RESET_CYCLES = 40;

  // Values used by the reset sweeps
  localparam logic [31:0] PITCH_OLD = 32'h2A5;
  localparam logic [31:0] PITCH_NEW = 32'h35A;
  localparam logic [31:0] GAP_HELD = 32'h0C3;

  // Clocks
  real clk_period_ns = 8.51;
  real reg_period_ns = 50.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Drive every input a little after a clock edge, never at it, so that no process race decides
  // which edge samples it
  localparam real DRIVE_NS = 1.0;

  // Start reg_clk off the clk grid so that the two never share an edge. A host that must place
  // its next request against clk sets reg_rise_ns, and reg_clk then stays low until that time.
  real reg_rise_ns = 0.0;

  initial begin
    #3.3;
    forever begin
      #(reg_period_ns / 2.0);
      if (!reg_clk && $realtime < reg_rise_ns)
        #(reg_rise_ns - $realtime);
      reg_clk = ~reg_clk;
    end
  end

  // Ports
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic cam_a_valid = 1'b0;
  logic [39:0] cam_a_data = '0;
  logic cam_a_ready;
  logic cam_b_valid = 1'b0;
  logic [39:0] cam_b_data = '0;
  logic cam_b_ready;
  logic out_valid;
  logic [31:0] out_data;
  logic out_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pfu dut (
    .clk(clk),
    .rst_n(rst_n),
    .cam_a_valid(cam_a_valid),
    .cam_a_data(cam_a_data),
    .cam_a_ready(cam_a_ready),
    .cam_b_valid(cam_b_valid),
    .cam_b_data(cam_b_data),
    .cam_b_ready(cam_b_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Assert both resets before the first clock edge, so that the core never runs from its
  // power-up state, and still give the asynchronous paths a falling edge
  initial begin
    #(DRIVE_NS);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  // Verdict
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s", message);
    else if (errors == 21)
      $display("ERROR further errors are counted but not shown");
  endfunction

  task automatic finish_run();
    report_port_monitor();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    finish_run();
  endtask

  // Watchdog, in simulated time; every wait below has its own bound as well
  real watchdog_ns = 30.0e6;

  initial begin
    #1;
    #(watchdog_ns);
    abort_run($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
  end

  // Count core cycles
  longint clk_cycles = 0;

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  // Count register port cycles
  longint reg_cycles = 0;

  always @(posedge reg_clk)
    reg_cycles <= reg_cycles + 1;

  // Check the ports that must be quiet in reset
  bit port_checks = 1'b0;

  always @(negedge clk) begin
    if (!rst_n && (cam_a_ready || cam_b_ready || out_valid))
      fail($sformatf("at %0.1f ns rst_n is low but cam_a_ready %b cam_b_ready %b out_valid %b",
                     $realtime, cam_a_ready, cam_b_ready, out_valid));
  end

  // Register port monitor
  // The port copies the core's read data into reg_rdata at the edge that finishes a transfer, and
  // the crossing allows one clk period of skew, so the data must be steady for that long on either
  // side of the load. The ports do not show this, so the project's own simulation binds
  // tb/register_port_monitor.sv into the port and defines PORT_MONITOR. Sign-off's bench reaches no
  // signal inside the design, and a netlist has no register port, so there it runs without it.
  function automatic string distance_text(real distance);
    return distance > 1.0e8 ? "none" : $sformatf("%0.2f ns", distance);
  endfunction

  // Report the monitor's figures
  function automatic void report_port_monitor();
`ifdef PORT_MONITOR
    $display("register port monitor: %0d reg_rdata loads, %0d read data changes, nearest load after a change %s, nearest change after a load %s, bound %0.2f ns",
             dut.u_register_port.u_monitor.rdata_loads, dut.u_register_port.u_monitor.read_data_changes,
             distance_text(dut.u_register_port.u_monitor.nearest_load_after_ns),
             distance_text(dut.u_register_port.u_monitor.nearest_change_after_ns), dut.u_register_port.u_monitor.bound_ns);

    // Print the count even past the error limit, since the short reset target looks for it
    if (dut.u_register_port.u_monitor.close_loads > 0) begin
      errors++;
      $display("ERROR register port monitor: %0d reg_rdata loads within %0.2f ns of a change of the core's read data",
               dut.u_register_port.u_monitor.close_loads, dut.u_register_port.u_monitor.bound_ns);
    end
`else
    $display("register port monitor: not in this build");
`endif
  endfunction

  // Register host
  bit host_waiting = 1'b0;
  real ack_ns = 0.0;
  int reg_timeout_cycles = 64;

  always @(negedge reg_clk) begin
    if (port_checks && reg_ack && !reg_rst_n)
      fail($sformatf("at %0.1f ns reg_ack is high while reg_rst_n is low", $realtime));
    else if (port_checks && reg_ack && !host_waiting)
      fail($sformatf("at %0.1f ns reg_ack is high with no transfer waiting for it", $realtime));
  end

  // Raise a request and hold it until reg_ack; the host sits in the reg_rst_n domain,
  // so it drops the request and gives up when that reset is asserted.
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acked, input bit raise_now);
    int cycles;
    if (!raise_now) begin
      @(posedge reg_clk);
      #(DRIVE_NS);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    host_waiting = 1'b1;
    acked = 1'b0;
    rdata = '0;
    cycles = 0;
    while (!acked) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        host_waiting = 1'b0;
        return;
      end
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
        ack_ns = $realtime;
      end else if (++cycles > reg_timeout_cycles) begin
        abort_run($sformatf("no reg_ack %0d reg_clk cycles after a %s of 0x%04h", cycles, write ? "write" : "read", addr));
      end
    end
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_req = 1'b0;
    host_waiting = 1'b0;
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, addr, data, unused, acked, 1'b0);
    if (!acked)
      abort_run($sformatf("write of 0x%04h was dropped", addr));
  endtask

  task automatic reg_read_word(input logic [15:0] addr, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, addr, '0, data, acked, 1'b0);
    if (!acked)
      abort_run($sformatf("read of 0x%04h was dropped", addr));
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                                 input string where);
    logic [31:0] value;
    reg_read_word(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     where, addr, value, expected, mask));
  endtask

  // Resets
  task automatic reset_both();
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2 * core_reset_cycles) @(posedge clk);
    repeat (PORT_RESET_CYCLES + 1) @(posedge reg_clk);
    #(DRIVE_NS);
    reg_rst_n = 1'b1;
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    port_checks = 1'b1;
  endtask

  task automatic pulse_core_reset();
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic pulse_port_reset();
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_rst_n = 1'b0;
    repeat (PORT_RESET_CYCLES) @(posedge reg_clk);
    #(DRIVE_NS);
    reg_rst_n = 1'b1;
  endtask

  // Case files
  string cases_root = "tests/cases";
  string loaded_case;
  string case_dir;
  string meta [string];
  logic [15:0] setup_addr [$];
  logic [31:0] setup_data [$];
  logic [63:0] coeff_a [1024];
  logic [63:0] coeff_b [1024];
  logic [63:0] coeff_b_new [1024];
  longint write_cycle [$];
  logic [15:0] write_addr [$];
  logic [31:0] write_data [$];
  longint landing_edge [$];
  logic [15:0] landing_addr [$];
  logic [31:0] landing_data [$];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic string trimmed(string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" || text[last] == " "))
      last--;
    return text.substr(0, last);
  endfunction

  function automatic longint meta_number(string key, longint fallback);
    if (!meta.exists(key))
      return fallback;
    return longint'(meta[key].atoi());
  endfunction

  task automatic load_case(string name);
    int fd;
    string line;
    string key;
    logic [15:0] addr;
    logic [31:0] data;

    loaded_case = name;
    case_dir = {cases_root, "/", name};
    if (!file_exists({case_dir, "/stim.hex"}) || !file_exists({case_dir, "/expect.hex"}))
      abort_run($sformatf("case %s has no stim.hex or expect.hex", case_dir));
    if (!file_exists({case_dir, "/coeff_a.hex"}) || !file_exists({case_dir, "/coeff_b.hex"}))
      abort_run($sformatf("case %s has no coeff_a.hex or coeff_b.hex", case_dir));

    // Read meta.txt
    meta.delete();
    fd = $fopen({case_dir, "/meta.txt"}, "r");
    if (fd != 0) begin
      while ($fgets(line, fd)) begin
        if ($sscanf(line, "%s", key) == 1 && line.len() > key.len())
          meta[key] = trimmed(line.substr(key.len() + 1, line.len() - 1));
      end
      $fclose(fd);
    end

    // Read setup.txt
    setup_addr.delete();
    setup_data.delete();
    fd = $fopen({case_dir, "/setup.txt"}, "r");
    if (fd != 0) begin
      while ($fscanf(fd, "%h %h", addr, data) == 2) begin
        setup_addr.push_back(addr);
        setup_data.push_back(data);
      end
      $fclose(fd);
    end

    // Read writes.txt
    write_cycle.delete();
    write_addr.delete();
    write_data.delete();
    fd = $fopen({case_dir, "/writes.txt"}, "r");
    if (fd != 0) begin
      longint cycle;
      while ($fscanf(fd, "%d %h %h", cycle, addr, data) == 3) begin
        write_cycle.push_back(cycle);
        write_addr.push_back(addr);
        write_data.push_back(data);
      end
      $fclose(fd);
    end

    // Read edge_writes.txt
    landing_edge.delete();
    landing_addr.delete();
    landing_data.delete();
    fd = $fopen({case_dir, "/edge_writes.txt"}, "r");
    if (fd != 0) begin
      longint edge_number;
      while ($fscanf(fd, "%d %h %h", edge_number, addr, data) == 3) begin
        landing_edge.push_back(edge_number);
        landing_addr.push_back(addr);
        landing_data.push_back(data);
      end
      $fclose(fd);
    end

    // Read the coefficients
    $readmemh({case_dir, "/coeff_a.hex"}, coeff_a);
    $readmemh({case_dir, "/coeff_b.hex"}, coeff_b);
    if (file_exists({case_dir, "/coeff_b_new.hex"}))
      $readmemh({case_dir, "/coeff_b_new.hex"}, coeff_b_new);
    $display("case %s: %0d setup writes, %0d cycles, %0d profiles", case_dir, setup_addr.size(),
             meta_number("cycles", -1), meta_number("profiles", -1));
  endtask

  // Calibration access
  task automatic write_coefficients(input bit camera, input int table_index);
    logic [63:0] word;
    reg_write_word(COEFF_INDEX_ADDR, {21'd0, camera, 10'd0});
    for (int column = 0; column < 1024; column++) begin
      case (table_index)
        0: word = coeff_a[column];
        1: word = coeff_b[column];
        default: word = coeff_b_new[column];
      endcase
      reg_write_word(COEFF_LOW_ADDR, word[31:0]);
      reg_write_word(COEFF_HIGH_ADDR, word[63:32]);
    end
  endtask

  task automatic read_coefficient(input bit camera, input int column, output logic [63:0] word);
    reg_write_word(COEFF_INDEX_ADDR, {21'd0, camera, 10'(column)});
    reg_read_word(COEFF_LOW_ADDR, word[31:0]);
    reg_read_word(COEFF_HIGH_ADDR, word[63:32]);
  endtask

  // Configure from the case and read part of it back
  task automatic configure();
    logic [63:0] word;
    int columns [4] = '{0, 1, 510, 1023};

    foreach (setup_addr[i])
      reg_write_word(setup_addr[i], setup_data[i]);
    $display("config: %0d setup writes done at %0.0f ns", setup_addr.size(), $realtime);

    write_coefficients(1'b0, 0);
    $display("config: camera A coefficients loaded at %0.0f ns", $realtime);
    write_coefficients(1'b1, 1);
    $display("config: camera B coefficients loaded at %0.0f ns", $realtime);

    foreach (setup_addr[i]) begin
      for (int s = 0; s < SETTINGS; s++) begin
        if (SETTING_ADDR[s] == {setup_addr[i][15:2], 2'b00})
          expect_register(setup_addr[i], SETTING_MASK[s], setup_data[i], "setup read-back");
      end
    end
    foreach (columns[i]) begin
      read_coefficient(1'b0, columns[i], word);
      if (word !== coeff_a[columns[i]])
        fail($sformatf("camera A column %0d reads 0x%016h, loaded 0x%016h", columns[i], word, coeff_a[columns[i]]));
      read_coefficient(1'b1, columns[i], word);
      if (word !== coeff_b[columns[i]])
        fail($sformatf("camera B column %0d reads 0x%016h, loaded 0x%016h", columns[i], word, coeff_b[columns[i]]));
    end
    $display("config: read-back done at %0.0f ns", $realtime);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int reads = 0;
    do begin
      reg_read_word(STATUS_ADDR, status);
      if (++reads > 200)
        abort_run($sformatf("STATUS stays 0x%08h, the unit never goes idle", status));
    end while (status[5:0] != 6'd0);
    repeat (16) @(posedge clk);
  endtask

  // Replay statistics, kept for the figures
  int mismatches = 0;
  int field_mismatches [4] = '{0, 0, 0, 0};
  longint profile_starts [$];
  longint last_out_cycle = -1;
  longint last_in_cycle = -1;
  real cycle_start_ns [$];
  int old_only = 0;
  int new_only = 0;
  int either = 0;
  int fused_words = 0;
  logic [31:0] fused_data [$];

  // What the stimulus itself holds back, for the log
  int ready_low_cycles = 0;
  int reset_cycles = 0;
  longint first_valid [2] = '{-1, -1};
  longint last_valid [2] = '{-1, -1};
  longint valid_cycles [2] = '{0, 0};

  function automatic void report_mismatch(longint cycle, int field, logic [31:0] expected, logic [31:0] got);
    string names [4] = '{"cam_a_ready", "cam_b_ready", "out_valid", "out_data"};
    mismatches++;
    field_mismatches[field]++;
    if (mismatches <= 10)
      $display("MISMATCH cycle %0d %s expected 0x%0h got 0x%0h", cycle, names[field], expected, got);
    else if (mismatches == 11)
      $display("MISMATCH further mismatches are counted but not shown");
  endfunction

  // While camera B's words are rewritten in column order, each profile reads the new words up to
  // one column and the old ones after it. The fused words must therefore run new, then at most
  // MIXED_WORDS words from the pair that straddles that column, then old, starting again at each
  // profile. A word torn between two halves would break this order.
  localparam int MIXED_WORDS = 4;
  int rewrite_phase = 0;
  int mixed_run = 0;
  int mixed_words = 0;

  function automatic void judge_rewrite(longint cycle, logic [31:0] old_data, logic [31:0] new_data);
    bit is_old, is_new;
    is_old = out_data === old_data;
    is_new = out_data === new_data;
    if (out_data[28]) begin
      rewrite_phase = 0;
      mixed_run = 0;
    end
    if (is_old && is_new) begin
      either++;
    end else if (is_new) begin
      new_only++;
      if (rewrite_phase != 0) begin
        report_mismatch(cycle, 3, old_data, out_data);
        if (mismatches <= 10)
          $display("MISMATCH cycle %0d out_data is the new calibration's word after old or mixed ones in this profile", cycle);
      end
    end else if (is_old) begin
      old_only++;
      rewrite_phase = 2;
    end else begin
      mixed_words++;
      mixed_run++;
      if (rewrite_phase == 2 || mixed_run > MIXED_WORDS) begin
        report_mismatch(cycle, 3, old_data, out_data);
        if (mismatches <= 10)
          $display("MISMATCH cycle %0d out_data is neither the old nor the new (0x%08h) word, and not at the profile's one mixed pair",
                 cycle, new_data);
      end
      rewrite_phase = 1;
    end
  endfunction

  function automatic void note_stimulus(longint cycle, logic stim_rst_n, logic stim_out_ready, logic [1:0] stim_valid);
    if (!stim_out_ready)
      ready_low_cycles++;
    if (!stim_rst_n)
      reset_cycles++;
    for (int camera = 0; camera < 2; camera++) begin
      if (stim_valid[camera]) begin
        if (first_valid[camera] < 0)
          first_valid[camera] = cycle;
        last_valid[camera] = cycle;
        valid_cycles[camera]++;
      end
    end
  endfunction

  // Replay stim.hex from stream cycle 0 and compare every cycle with expect.hex, and with
  // expect_new.hex as the alternative word where a rewrite may have landed
  task automatic replay(input bit alternative);
    int stim_fd, expect_fd, new_fd;
    logic stim_rst_n, stim_out_ready, stim_a_valid, stim_b_valid;
    logic [39:0] stim_a_data, stim_b_data;
    logic expect_a_ready, expect_b_ready, expect_valid;
    logic [31:0] expect_data;
    logic new_a_ready, new_b_ready, new_valid;
    logic [31:0] new_data;
    longint cycle;

    stim_fd = $fopen({case_dir, "/stim.hex"}, "r");
    expect_fd = $fopen({case_dir, "/expect.hex"}, "r");
    new_fd = 0;
    if (alternative)
      new_fd = $fopen({case_dir, "/expect_new.hex"}, "r");
    if (alternative && new_fd == 0)
      abort_run($sformatf("case %s has no expect_new.hex", case_dir));

    // Start the statistics afresh, since one run can replay several cases
    profile_starts.delete();
    cycle_start_ns.delete();
    fused_words = 0;
    fused_data.delete();
    last_out_cycle = -1;
    last_in_cycle = -1;
    ready_low_cycles = 0;
    reset_cycles = 0;
    first_valid = '{-1, -1};
    last_valid = '{-1, -1};
    valid_cycles = '{0, 0};

    cycle = 0;
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      if ($fscanf(stim_fd, "%h %h %h %h %h %h", stim_rst_n, stim_out_ready, stim_a_valid, stim_a_data,
                  stim_b_valid, stim_b_data) != 6)
        break;
      if ($fscanf(expect_fd, "%h %h %h %h", expect_a_ready, expect_b_ready, expect_valid, expect_data) != 4)
        abort_run($sformatf("expect.hex ends before stim.hex, at cycle %0d", cycle));
      if (alternative && $fscanf(new_fd, "%h %h %h %h", new_a_ready, new_b_ready, new_valid, new_data) != 4)
        abort_run($sformatf("expect_new.hex ends before stim.hex, at cycle %0d", cycle));
      rst_n = stim_rst_n;
      out_ready = stim_out_ready;
      cam_a_valid = stim_a_valid;
      cam_a_data = stim_a_data;
      cam_b_valid = stim_b_valid;
      cam_b_data = stim_b_data;
      cycle_start_ns.push_back($realtime - DRIVE_NS);
      if (stim_a_valid || stim_b_valid)
        last_in_cycle = cycle;
      note_stimulus(cycle, stim_rst_n, stim_out_ready, {stim_b_valid, stim_a_valid});

      // Compare in the middle of the cycle
      @(negedge clk);
      if (cam_a_ready !== expect_a_ready)
        report_mismatch(cycle, 0, 32'(expect_a_ready), 32'(cam_a_ready));
      if (cam_b_ready !== expect_b_ready)
        report_mismatch(cycle, 1, 32'(expect_b_ready), 32'(cam_b_ready));
      if (out_valid !== expect_valid)
        report_mismatch(cycle, 2, 32'(expect_valid), 32'(out_valid));
      if (expect_valid && out_valid) begin
        if (!alternative) begin
          if (out_data !== expect_data)
            report_mismatch(cycle, 3, expect_data, out_data);
        end else begin
          judge_rewrite(cycle, expect_data, new_data);
        end
      end

      // Gather the figures from the outputs as the design drives them
      if (out_valid && stim_out_ready) begin
        fused_words++;
        fused_data.push_back(out_data);
        last_out_cycle = cycle;
        if (out_data[28])
          profile_starts.push_back(cycle);
      end

      cycle++;
      if (cycle % 2000 == 0)
        $display("stream: cycle %0d, %0d profiles out, %0d mismatches", cycle, profile_starts.size(), mismatches);
    end
    $fclose(stim_fd);
    $fclose(expect_fd);
    if (alternative)
      $fclose(new_fd);

    // Leave the streams quiet
    cam_a_valid = 1'b0;
    cam_b_valid = 1'b0;
    out_ready = 1'b1;
    rst_n = 1'b1;

    $display("stream: %0d cycles replayed, %0d profiles out, %0d mismatches (cam_a_ready %0d, cam_b_ready %0d, out_valid %0d, out_data %0d)",
             cycle, profile_starts.size(), mismatches, field_mismatches[0], field_mismatches[1],
             field_mismatches[2], field_mismatches[3]);
    if (meta.exists("cycles") && meta_number("cycles", 0) != cycle)
      fail($sformatf("meta.txt gives %0d cycles, stim.hex holds %0d", meta_number("cycles", 0), cycle));
    if (mismatches > 0)
      fail($sformatf("%0d mismatches against the reference model", mismatches));
    check_profiles();
  endtask

  // Compare the counts with the model where meta.txt gives them
  function automatic bit meta_pair(string key, output int first, output int second);
    if (!meta.exists(key))
      return 1'b0;
    return $sscanf(meta[key], "%d %d", first, second) == 2;
  endfunction

  function automatic logic [7:0] saturated(int count);
    return count > 255 ? 8'd255 : 8'(count);
  endfunction

  task automatic check_counts();
    logic [31:0] profiles, errors_read, drops;
    int framing_a, framing_b, outside_a, outside_b, drops_a, drops_b;

    reg_read_word(PROFILE_COUNT_ADDR, profiles);
    reg_read_word(ERROR_COUNT_ADDR, errors_read);
    reg_read_word(PAIR_DROP_COUNT_ADDR, drops);
    $display("counts: PROFILE_COUNT 0x%08h, ERROR_COUNT 0x%08h, PAIR_DROP_COUNT 0x%08h", profiles, errors_read, drops);
    if (meta.exists("profile_count") && profiles[15:0] !== 16'(meta_number("profile_count", 0)))
      fail($sformatf("PROFILE_COUNT reads %0d, the model counts %s", profiles[15:0], meta["profile_count"]));
    if (meta_pair("framing_errors", framing_a, framing_b)
        && errors_read[15:0] !== {saturated(framing_b), saturated(framing_a)})
      fail($sformatf("ERROR_COUNT reads framing errors %0d and %0d, the model counts %s", errors_read[7:0],
                     errors_read[15:8], meta["framing_errors"]));
    if (meta_pair("outside_words", outside_a, outside_b)
        && errors_read[31:16] !== {saturated(outside_b), saturated(outside_a)})
      fail($sformatf("ERROR_COUNT reads words outside a profile %0d and %0d, the model counts %s", errors_read[23:16],
                     errors_read[31:24], meta["outside_words"]));
    if ((meta_pair("pair_drops_since_reset", drops_a, drops_b) || meta_pair("pair_drops", drops_a, drops_b))
        && drops[15:0] !== {saturated(drops_b), saturated(drops_a)})
      fail($sformatf("PAIR_DROP_COUNT reads %0d and %0d, the model counts %0d and %0d", drops[7:0], drops[15:8],
                     drops_a, drops_b));
    // Bits outside a register's fields read 0
    if (profiles[31:16] !== 16'd0)
      fail($sformatf("PROFILE_COUNT reads 0x%08h, bits 31:16 are not 0", profiles));
    if (drops[31:16] !== 16'd0)
      fail($sformatf("PAIR_DROP_COUNT reads 0x%08h, bits 31:16 are not 0", drops));
  endtask

  // Profile time and count, from the fused words as the design sends them
  localparam int PROFILE_CYCLES_LIMIT = 1100;
  int profile_cycles_limit = PROFILE_CYCLES_LIMIT;

  // These cases hold the output low, pause a camera, reset the core or lose a profile on
  // purpose, so their profile time is set by the stimulus and is compared with the model only
  function automatic bit stimulus_sets_time(string name);
    case (name)
      "backpressure", "slow_line", "framing", "reset": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic check_profiles();
    longint most = 0;
    longint gaps [2];

    // Report what the stimulus holds back
    for (int camera = 0; camera < 2; camera++)
      gaps[camera] = first_valid[camera] < 0 ? 0 : last_valid[camera] - first_valid[camera] + 1 - valid_cycles[camera];
    $display("stimulus: out_ready low in %0d cycles, rst_n low in %0d, valid low between words in %0d cycles of camera A and %0d of camera B",
             ready_low_cycles, reset_cycles, gaps[0], gaps[1]);

    // Count the fused profiles and words
    $display("profiles: %0d fused profiles and %0d fused words out, the model sends %s and %s", profile_starts.size(),
             fused_words, meta.exists("profiles") ? meta["profiles"] : "-", meta.exists("fused_words") ? meta["fused_words"] : "-");
    if (!meta.exists("profiles"))
      fail("meta.txt gives no count of profiles");
    else if (profile_starts.size() != meta_number("profiles", 0))
      fail($sformatf("%0d fused profiles came out, meta.txt expects %s", profile_starts.size(), meta["profiles"]));
    if (meta.exists("fused_words") && fused_words != meta_number("fused_words", 0))
      fail($sformatf("%0d fused words came out, meta.txt expects %s", fused_words, meta["fused_words"]));

    // Measure the longest time from one profile's first fused word to the next
    if (profile_starts.size() < 2) begin
      fail("fewer than two profiles came out, so profile_cycles was not measured");
      return;
    end
    for (int i = 1; i < profile_starts.size(); i++) begin
      if (profile_starts[i] - profile_starts[i - 1] > most)
        most = profile_starts[i] - profile_starts[i - 1];
    end
    $display("FIGURE profile_cycles %0d", most);
    $display("FIGURE profiles %0d", profile_starts.size());
    if (meta.exists("profile_cycles") && most != meta_number("profile_cycles", 0))
      fail($sformatf("profile_cycles is %0d, the model gives %s", most, meta["profile_cycles"]));
    if (stimulus_sets_time(loaded_case))
      $display("profile time: the stimulus of %s sets profile_cycles %0d, so it is not held to %0d cycles",
               loaded_case, most, profile_cycles_limit);
    else if (most > profile_cycles_limit)
      fail($sformatf("profile_cycles is %0d, over the limit of %0d cycles", most, profile_cycles_limit));
    else
      $display("profile time: profile_cycles %0d is within the limit of %0d cycles", most, profile_cycles_limit);
  endtask

  // Figures of the workload
  task automatic report_figures();
    longint idle_start, idle_end;
    if (profile_starts.size() < 2)
      return;
    $display("figures: first fused words of profiles at cycles %0d to %0d", profile_starts[0],
             profile_starts[profile_starts.size() - 1]);
    $display("FIGURE busy_start_ns %0d", longint'(cycle_start_ns[profile_starts[0]]));
    $display("FIGURE busy_end_ns %0d", longint'(cycle_start_ns[last_out_cycle]));

    // The idle window starts once the last input and output are well past, so that the last
    // correction has landed and the root gate enables have settled
    idle_start = (last_in_cycle > last_out_cycle ? last_in_cycle : last_out_cycle) + 100;
    idle_end = cycle_start_ns.size() - 1;
    if (idle_end - idle_start < 1000) begin
      fail($sformatf("the stream has only %0d quiet cycles at its end, too few for an idle window",
                     idle_end - idle_start));
      return;
    end
    $display("figures: idle window from cycle %0d to %0d, model %s to %s", idle_start, idle_end,
             meta.exists("idle_start") ? meta["idle_start"] : "-", meta.exists("idle_end") ? meta["idle_end"] : "-");
    $display("FIGURE idle_start_ns %0d", longint'(cycle_start_ns[idle_start]));
    $display("FIGURE idle_end_ns %0d", longint'(cycle_start_ns[idle_end]));
  endtask

  // Make the case's register writes while the stream runs, each from its stream cycle on. The
  // model takes a write in that cycle, and the case gives the same outputs for a write that lands
  // up to write_landing cycles later.
  task automatic stream_writes();
    longint begin_cycle, done_cycle, landing;
    begin_cycle = clk_cycles;
    landing = meta_number("write_landing", 0);
    foreach (write_cycle[i]) begin
      while (clk_cycles - begin_cycle < write_cycle[i])
        @(posedge clk);
      reg_write_word(write_addr[i], write_data[i]);
      done_cycle = clk_cycles - begin_cycle;
      $display("settings: 0x%04h written with 0x%08h from stream cycle %0d, acknowledged at %0d, the case allows %0d to %0d",
               write_addr[i], write_data[i], write_cycle[i], done_cycle, write_cycle[i], write_cycle[i] + landing);
      if (done_cycle > write_cycle[i] + landing)
        fail($sformatf("the write of 0x%04h from stream cycle %0d was acknowledged at %0d, later than the %0d cycles the case allows",
                       write_addr[i], write_cycle[i], done_cycle, landing));
    end
  endtask

  // Numbers of a meta.txt list, such as the admission edges of a camera
  function automatic void meta_list(string key, output longint values [$]);
    string text;
    int start = 0;
    values.delete();
    if (!meta.exists(key))
      return;
    text = {meta[key], " "};
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == " ") begin
        if (i > start)
          values.push_back(longint'(text.substr(start, i - 1).atoi()));
        start = i + 1;
      end
    end
  endfunction

  // Make the case's writes that must land at one stream edge each. The request level rises at the
  // first reg_clk edge after reg_req, and the setting changes at the fourth clk edge after that:
  // two synchronizer stages, the copy of the held fields and the access. reg_clk is held low so
  // that the request level rises in the middle of stream cycle landing - 3, clear of both clk
  // edges. The port must be idle then, or the core takes the request late, so the previous
  // reg_ack must lie IDLE_REG_CYCLES before. The case holds the head of each admission met for a
  // free bank, so the ready comparison shows the RTL admitting at the model's edge.
  localparam int SETTING_EDGES = 4;
  localparam int IDLE_REG_CYCLES = 6;

  task automatic land_writes();
    logic [31:0] unused;
    bit acked;
    real first_ns, step_ns, rise_ns, land_ns, expected_ack_ns;
    longint landing, admission;
    longint admissions [$];
    bit camera;
    bit met [2] = '{1'b0, 1'b0};
    bit wanted [2] = '{1'b0, 1'b0};

    if (landing_edge.size() == 0)
      return;
    for (int c = 0; c < 2; c++) begin
      string suffix = c ? "b" : "a";
      if (meta.exists({"admissions_", suffix}) && meta.exists({"admitted_pitches_", suffix}))
        $display("pitch: the model admits camera %s at edges %s with pitches %s", c ? "B" : "A",
                 meta[{"admissions_", suffix}], meta[{"admitted_pitches_", suffix}]);
    end

    // Take the edge times from the first stream cycles
    while (cycle_start_ns.size() < 2)
      @(posedge clk);
    first_ns = cycle_start_ns[0];
    step_ns = cycle_start_ns[1] - cycle_start_ns[0];

    foreach (landing_edge[i]) begin
      landing = landing_edge[i];
      land_ns = first_ns + real'(landing + 1) * step_ns;
      rise_ns = land_ns - real'(SETTING_EDGES) * step_ns + step_ns / 2.0;

      // Raise reg_req after the last reg_clk edge that lies a whole period before the rise
      while ($realtime < rise_ns - 4.0 * reg_period_ns)
        @(posedge clk);
      do
        @(posedge reg_clk);
      while ($realtime + 2.0 * reg_period_ns <= rise_ns);
      if ($realtime + reg_period_ns > rise_ns)
        abort_run($sformatf("the write of 0x%04h comes too late to land at edge %0d", landing_addr[i], landing));
      if (ack_ns + real'(IDLE_REG_CYCLES) * reg_period_ns > rise_ns)
        abort_run($sformatf("the write of 0x%04h to land at edge %0d follows the previous access too closely",
                            landing_addr[i], landing));
      #(DRIVE_NS);
      reg_rise_ns = rise_ns;
      reg_access(1'b1, landing_addr[i], landing_data[i], unused, acked, 1'b1);
      if (!acked)
        abort_run($sformatf("the write of 0x%04h to land at edge %0d was dropped", landing_addr[i], landing));
      $display("settings: 0x%04h written with 0x%08h, request level up at %0.1f ns in stream cycle %0d, lands at edge %0d, reg_ack in stream cycle %0d",
               landing_addr[i], landing_data[i], rise_ns, landing - SETTING_EDGES + 1, landing,
               longint'((ack_ns - first_ns) / step_ns));

      // Check reg_ack against the landing. The port's synchronizer takes the acknowledge level at
      // the first two reg_clk edges after the landing edge, and reg_ack follows at the third.
      expected_ack_ns = rise_ns + reg_period_ns * $ceil((land_ns - rise_ns) / reg_period_ns) + 2.5 * reg_period_ns;
      if (ack_ns > expected_ack_ns + 1.0 || ack_ns < expected_ack_ns - 1.0)
        fail($sformatf("reg_ack of the write of 0x%04h came at %0.1f ns, a landing at edge %0d gives it at %0.1f ns",
                       landing_addr[i], ack_ns, landing, expected_ack_ns));

      // Compare the landing with the camera's admissions in the model
      if (landing_addr[i][15:2] != PITCH_A_ADDR[15:2] && landing_addr[i][15:2] != PITCH_B_ADDR[15:2])
        continue;
      camera = landing_addr[i][15:2] == PITCH_B_ADDR[15:2];
      meta_list(camera ? "admissions_b" : "admissions_a", admissions);
      admission = -1;
      foreach (admissions[k])
        if (admission < 0 && admissions[k] >= landing)
          admission = admissions[k];
      wanted[camera] = 1'b1;
      if (admission == landing)
        met[camera] = 1'b1;
      $display("pitch: PITCH_%s lands at edge %0d, camera %s admits at edge %0d, %0d edges apart",
               camera ? "B" : "A", landing, camera ? "B" : "A", admission, admission - landing);
    end
    for (int c = 0; c < 2; c++)
      if (wanted[c] && !met[c])
        fail($sformatf("no write of PITCH_%s lands at an admission edge of camera %s", c ? "B" : "A", c ? "B" : "A"));
  endtask

  // Replay runs
  task automatic run_case(string name);
    load_case(name);
    reset_both();
    configure();
    wait_idle();
    $display("stream: start at %0.0f ns", $realtime);
    fork
      replay(1'b0);
      begin
        stream_writes();
        land_writes();
      end
    join

    // Read back the last value written to each setting
    for (int s = 0; s < SETTINGS; s++) begin
      longint last_cycle = -1;
      logic [31:0] last_data;
      foreach (write_addr[i])
        if ({write_addr[i][15:2], 2'b00} == SETTING_ADDR[s] && write_cycle[i] >= last_cycle) begin
          last_cycle = write_cycle[i];
          last_data = write_data[i];
        end
      foreach (landing_addr[i])
        if ({landing_addr[i][15:2], 2'b00} == SETTING_ADDR[s] && landing_edge[i] + 1 >= last_cycle) begin
          last_cycle = landing_edge[i] + 1;
          last_data = landing_data[i];
        end
      if (last_cycle >= 0)
        expect_register(SETTING_ADDR[s], SETTING_MASK[s], last_data, "read-back of a write during the stream");
    end
    check_counts();
  endtask

  // Blend of two equal points
  // The blend case sends a profile from camera A alone, then the same words from both cameras,
  // which share one calibration and get no correction. The second profile must therefore carry
  // the first one's Z, fused from both cameras, whatever the expected words say.
  localparam int GRID_POINTS = 1024;

  task automatic check_blend();
    logic [31:0] alone, both;
    int compared = 0, differing = 0;

    if (fused_data.size() != 2 * GRID_POINTS || !fused_data[0][28] || !fused_data[GRID_POINTS][28]) begin
      fail($sformatf("blend: %0d fused words came out, not two profiles of %0d", fused_data.size(), GRID_POINTS));
      return;
    end
    for (int point = 0; point < GRID_POINTS; point++) begin
      alone = fused_data[point];
      both = fused_data[GRID_POINTS + point];
      if (alone[29] !== both[29])
        fail($sformatf("blend: grid point %0d is valid in one profile only (0x%08h from camera A alone, 0x%08h from both)",
                       point, alone, both));
      if (alone[29] !== 1'b1 || both[29] !== 1'b1)
        continue;
      compared++;
      if (alone[31:30] !== 2'b01 || alone[27:20] !== 8'd15)
        fail($sformatf("blend: grid point %0d of the first profile is 0x%08h, not camera A alone with confidence 15",
                       point, alone));
      if (both[31:30] !== 2'b11 || both[27:20] !== 8'd30)
        fail($sformatf("blend: grid point %0d of the second profile is 0x%08h, not both cameras with confidence 30",
                       point, both));
      if (both[19:0] !== alone[19:0]) begin
        differing++;
        if (differing <= 5)
          fail($sformatf("blend: grid point %0d has Z 0x%05h from camera A alone and 0x%05h fused from both cameras",
                         point, alone[19:0], both[19:0]));
      end
    end
    $display("blend: %0d grid points compared, %0d fuse two equal points to another Z", compared, differing);
    if (differing > 0)
      fail($sformatf("blend: %0d of %0d grid points fuse two equal points to another Z", differing, compared));
    if (compared != GRID_POINTS)
      fail($sformatf("blend: %0d grid points are valid in both profiles, the case makes all %0d usable", compared,
                     GRID_POINTS));
  endtask

  task automatic run_blend();
    run_case("blend");
    check_blend();
  endtask

  // Rewrite camera B's coefficients while the profiles stream
  task automatic run_recal(string name);
    longint start_cycle;
    longint done_cycle = -1;
    logic [63:0] word;

    load_case(name);
    if (!file_exists({case_dir, "/coeff_b_new.hex"}))
      abort_run($sformatf("case %s has no coeff_b_new.hex", case_dir));
    reset_both();
    configure();
    wait_idle();
    start_cycle = meta_number("recal_start", 0);
    $display("stream: start at %0.0f ns, rewrite from stream cycle %0d", $realtime, start_cycle);
    fork
      replay(1'b1);
      begin
        longint begin_cycle;
        begin_cycle = clk_cycles;
        while (clk_cycles - begin_cycle < start_cycle)
          @(posedge clk);
        write_coefficients(1'b1, 2);
        done_cycle = clk_cycles - begin_cycle;
        $display("recal: camera B rewritten by stream cycle %0d", done_cycle);
      end
    join
    $display("recal: %0d words match the old calibration only, %0d the new only, %0d both, %0d neither at the mixed pair",
             old_only, new_only, either, mixed_words);
    if (new_only == 0)
      fail("no fused word shows the new calibration");
    for (int column = 0; column < 1024; column += 341) begin
      read_coefficient(1'b1, column, word);
      if (word !== coeff_b_new[column])
        fail($sformatf("camera B column %0d reads 0x%016h after the rewrite, expected 0x%016h", column, word,
                       coeff_b_new[column]));
    end
    check_counts();
  endtask

  // Read every setting and compare with what is expected; one setting may also hold an alternative
  task automatic check_settings(input logic [31:0] expected [SETTINGS], input int other_index,
                                input logic [31:0] other_value, input string where);
    logic [31:0] value;
    for (int s = 0; s < SETTINGS; s++) begin
      reg_read_word(SETTING_ADDR[s], value);
      value &= SETTING_MASK[s];
      if (value !== expected[s] && !(s == other_index && value === other_value))
        fail($sformatf("%s: setting 0x%04h reads 0x%03h, expected 0x%03h%s", where, SETTING_ADDR[s], value,
                       expected[s], s == other_index ? $sformatf(" or 0x%03h", other_value) : ""));
    end
  endtask

  // Swept transfer: 0 writes PITCH_A, 1 reads ID, 2 reads MAX_GAP
  function automatic string kind_name(int kind);
    case (kind)
      0: return "write of PITCH_A";
      1: return "read of ID";
      default: return "read of MAX_GAP";
    endcase
  endfunction

  real swept_ack_ns = 0.0;

  task automatic swept_access(input int kind, output logic [31:0] rdata, output bit acked);
    case (kind)
      0: reg_access(1'b1, PITCH_A_ADDR, PITCH_NEW, rdata, acked, 1'b0);
      1: reg_access(1'b0, ID_ADDR, '0, rdata, acked, 1'b0);
      default: reg_access(1'b0, MAX_GAP_ADDR, '0, rdata, acked, 1'b0);
    endcase
    swept_ack_ns = ack_ns;
  endtask

  // Set PITCH_A and MAX_GAP, and leave MAX_GAP as the port's held read data
  task automatic prepare_sweep();
    reg_write_word(PITCH_A_ADDR, PITCH_OLD);
    reg_write_word(MAX_GAP_ADDR, GAP_HELD);
    expect_register(MAX_GAP_ADDR, 32'hFFF, GAP_HELD, "sweep set-up");
  endtask

  // rst_n alone, asserted in each clk cycle of a transfer
  task automatic sweep_core_reset(input int kind);
    logic [31:0] rdata, follow;
    logic [31:0] expected [SETTINGS];
    bit acked;
    real assert_ns, release_ns;
    int prior = 0, around = 0, later = 0;
    int offset;

    for (offset = 0; offset < 200; offset++) begin
      prepare_sweep();
      acked = 1'b0;
      fork
        swept_access(kind, rdata, acked);
        begin
          @(posedge reg_clk);
          repeat (offset) @(posedge clk);
          #(DRIVE_NS);
          rst_n = 1'b0;
          assert_ns = $realtime;
          repeat (core_reset_cycles) @(posedge clk);
          #(DRIVE_NS);
          rst_n = 1'b1;
          release_ns = $realtime;
        end
      join
      if (!acked) begin
        fail($sformatf("rst_n alone, offset %0d: the %s got no reg_ack", offset, kind_name(kind)));
        continue;
      end

      // Access in the first reg_clk cycle after the reset
      reg_read_word(ID_ADDR, follow);
      if (follow !== ID_VALUE)
        fail($sformatf("rst_n alone, offset %0d: the read of ID after the reset returned 0x%08h", offset, follow));

      // Judge by when reg_ack came: before the reset, the access was undone by it; long after the
      // reset, it was performed after it; in between, either can hold
      expected = SETTING_RESET;
      if (swept_ack_ns < assert_ns) begin
        prior++;
        if (kind == 1 && rdata !== ID_VALUE)
          fail($sformatf("rst_n alone, offset %0d: ID read 0x%08h", offset, rdata));
        if (kind == 2 && (rdata & 32'hFFF) !== GAP_HELD)
          fail($sformatf("rst_n alone, offset %0d: MAX_GAP read 0x%08h before the reset", offset, rdata));
        check_settings(expected, -1, '0, $sformatf("rst_n alone, offset %0d, %s acknowledged before it", offset, kind_name(kind)));
      end else if (swept_ack_ns > release_ns + 3.0 * reg_period_ns + 4.0 * clk_period_ns) begin
        later++;
        if (kind == 0)
          expected[1] = PITCH_NEW;
        if (kind == 1 && rdata !== ID_VALUE)
          fail($sformatf("rst_n alone, offset %0d: ID read 0x%08h", offset, rdata));
        if (kind == 2 && (rdata & 32'hFFF) !== SETTING_RESET[3])
          fail($sformatf("rst_n alone, offset %0d: MAX_GAP read 0x%08h after the reset, not the reset value", offset, rdata));
        check_settings(expected, -1, '0, $sformatf("rst_n alone, offset %0d, %s performed after it", offset, kind_name(kind)));
      end else begin
        around++;
        if (kind == 1 && rdata !== ID_VALUE)
          fail($sformatf("rst_n alone, offset %0d: ID read 0x%08h", offset, rdata));
        if (kind == 2 && (rdata & 32'hFFF) !== GAP_HELD && (rdata & 32'hFFF) !== SETTING_RESET[3])
          fail($sformatf("rst_n alone, offset %0d: MAX_GAP read 0x%08h, neither its value nor its reset value", offset, rdata));
        check_settings(expected, kind == 0 ? 1 : -1, PITCH_NEW,
                       $sformatf("rst_n alone, offset %0d, %s around it", offset, kind_name(kind)));
      end

      // Stop once the reset falls after the transfer has returned to zero
      if (assert_ns > swept_ack_ns + 4.0 * reg_period_ns)
        break;
    end
    $display("port resets: rst_n alone in %0d clk cycles of a %s: %0d acknowledged before it, %0d around it, %0d after it",
             offset + 1, kind_name(kind), prior, around, later);
  endtask

  // reg_rst_n alone, or with rst_n, asserted in each reg_clk cycle of a transfer
  task automatic sweep_port_reset(input int kind, input bit with_core);
    logic [31:0] rdata, follow;
    logic [31:0] expected [SETTINGS];
    bit acked, follow_acked;
    real assert_ns;
    int completed = 0, dropped = 0;
    int offset;
    string which;

    which = with_core ? "rst_n with reg_rst_n" : "reg_rst_n alone";
    for (offset = 0; offset < 20; offset++) begin
      prepare_sweep();
      acked = 1'b0;
      follow_acked = 1'b0;
      fork
        swept_access(kind, rdata, acked);
        begin
          @(posedge reg_clk);
          repeat (offset) @(posedge reg_clk);
          #(DRIVE_NS);
          reg_rst_n = 1'b0;
          if (with_core)
            rst_n = 1'b0;
          assert_ns = $realtime;
          fork
            begin
              repeat (PORT_RESET_CYCLES) @(posedge reg_clk);
              #(DRIVE_NS);
              reg_rst_n = 1'b1;

              // Access in the first reg_clk cycle after reg_rst_n rises
              reg_access(1'b0, ID_ADDR, '0, follow, follow_acked, 1'b1);
            end
            begin
              if (with_core) begin
                repeat (core_reset_cycles) @(posedge clk);
                #(DRIVE_NS);
                rst_n = 1'b1;
              end
            end
          join
        end
      join
      if (!follow_acked || follow !== ID_VALUE)
        fail($sformatf("%s, offset %0d: the read of ID in the first cycle after the reset returned %s 0x%08h", which,
                       offset, follow_acked ? "acknowledged" : "unacknowledged", follow));

      expected = SETTING_RESET;
      if (!with_core) begin
        expected[1] = PITCH_OLD;
        expected[3] = GAP_HELD;
      end
      if (acked) begin
        completed++;
        if (kind == 0 && !with_core)
          expected[1] = PITCH_NEW;
        if (kind == 1 && rdata !== ID_VALUE)
          fail($sformatf("%s, offset %0d: ID read 0x%08h", which, offset, rdata));
        if (kind == 2 && (rdata & 32'hFFF) !== GAP_HELD)
          fail($sformatf("%s, offset %0d: MAX_GAP read 0x%08h", which, offset, rdata));
        check_settings(expected, -1, '0, $sformatf("%s, offset %0d, %s completed", which, offset, kind_name(kind)));
      end else begin
        dropped++;
        check_settings(expected, (kind == 0 && !with_core) ? 1 : -1, PITCH_NEW,
                       $sformatf("%s, offset %0d, %s dropped", which, offset, kind_name(kind)));

        // Repeat the access, as a host does that saw no reg_ack
        if (kind == 0) begin
          reg_write_word(PITCH_A_ADDR, PITCH_NEW);
          expect_register(PITCH_A_ADDR, 32'hFFF, PITCH_NEW, $sformatf("%s, offset %0d, repeated write", which, offset));
        end
      end
      if (acked && assert_ns > swept_ack_ns + 4.0 * reg_period_ns)
        break;
    end
    $display("port resets: %s in %0d reg_clk cycles of a %s: %0d completed, %0d dropped", which, offset + 1,
             kind_name(kind), completed, dropped);
  endtask

  task automatic run_register_port_resets();
    reset_both();

    // A reset with nothing in flight, then an access in the first cycle after it
    pulse_port_reset();
    expect_register(ID_ADDR, 32'hFFFF_FFFF, ID_VALUE, "read in the first cycle after reg_rst_n");
    pulse_core_reset();
    expect_register(ID_ADDR, 32'hFFFF_FFFF, ID_VALUE, "read in the first cycle after rst_n");

    for (int kind = 0; kind < 3; kind++)
      sweep_core_reset(kind);
    for (int kind = 0; kind < 3; kind++)
      sweep_port_reset(kind, 1'b0);
    for (int kind = 0; kind < 3; kind++)
      sweep_port_reset(kind, 1'b1);
    sweep_read_reset();
  endtask

  // rst_n just after the acknowledge of a read
  // reg_clk is held low so that the port takes the read READ_PHASE_START + phase ns after a clk
  // edge, which moves its sampling of the acknowledge against the reset. The port then either
  // finishes the first read or misses its acknowledge, and the core reads again after its reset.
  localparam logic [31:0] PITCH_READ = 32'h0FF;
  localparam int READ_RESET_OFFSETS = 6;
  localparam int READ_RESET_PHASES = 50;
  localparam real READ_PHASE_START = 0.5;

  // The core's acknowledge of a register read rises at the fourth clk edge after the port takes it,
  // through the two-flop request synchronizer, the take and the access. The sweep times rst_n from
  // that edge, and the monitor, where it is bound, checks that the acknowledge rose there.
  localparam int ACKNOWLEDGE_EDGES = 4;

  task automatic wait_acknowledge_edge(input real take_ns, input int seen, input string where);
    if (take_ns > $realtime)
      #(take_ns - $realtime);
    repeat (ACKNOWLEDGE_EDGES) @(posedge clk);
    #(DRIVE_NS);
`ifdef PORT_MONITOR
    if (dut.u_register_port.u_monitor.acknowledge_rises != seen + 1)
      abort_run($sformatf("%s: the core's acknowledge did not rise at clk edge %0d after the take",
                          where, ACKNOWLEDGE_EDGES));
`endif
  endtask

  task automatic sweep_read_reset();
    logic [31:0] rdata;
    bit acked;
    int seen, lead_cycles;
    int first_read = 0, second_read = 0;
    real take_ns;
    string where;

    lead_cycles = int'($ceil((reg_period_ns + 1.0) / clk_period_ns));
    for (int offset = 0; offset < READ_RESET_OFFSETS; offset++) begin
      for (int phase = 0; phase < READ_RESET_PHASES; phase++) begin
        where = $sformatf("read reset, offset %0d, phase %0d ns", offset, phase);
        reg_write_word(PITCH_A_ADDR, PITCH_READ);
        repeat (IDLE_REG_CYCLES) @(posedge reg_clk);

        // Place the rising reg_clk edge that takes the read
        @(posedge clk);
        take_ns = $realtime + real'(lead_cycles) * clk_period_ns + READ_PHASE_START + real'(phase);
        reg_rise_ns = take_ns;
        #(DRIVE_NS);
`ifdef PORT_MONITOR
        seen = dut.u_register_port.u_monitor.acknowledge_rises;
`endif
        acked = 1'b0;
        fork
          reg_access(1'b0, PITCH_A_ADDR, '0, rdata, acked, 1'b1);
          begin
            wait_acknowledge_edge(take_ns, seen, where);
            if (offset > 0) begin
              repeat (offset) @(posedge clk);
              #(DRIVE_NS);
            end
            rst_n = 1'b0;
            repeat (core_reset_cycles) @(posedge clk);
            #(DRIVE_NS);
            rst_n = 1'b1;
          end
        join

        // Judge the read by the two outcomes that the interface allows
        if (!acked)
          fail($sformatf("%s: the read of PITCH_A got no reg_ack", where));
        else if ((rdata & 32'hFFF) === PITCH_READ)
          first_read++;
        else if ((rdata & 32'hFFF) === SETTING_RESET[1])
          second_read++;
        else
          fail($sformatf("%s: the read of PITCH_A returned 0x%08h, neither 0x%03h nor the reset value 0x%03h",
                         where, rdata, PITCH_READ, SETTING_RESET[1]));
        repeat (4) @(posedge clk);
        expect_register(PITCH_A_ADDR, 32'hFFF, SETTING_RESET[1], where);
      end
    end
    $display("port resets: rst_n 0 to %0d clk cycles after the acknowledge of a read of PITCH_A, %0d reg_clk phases each: %0d returned the value written, %0d the reset value",
             READ_RESET_OFFSETS - 1, READ_RESET_PHASES, first_read, second_read);
  endtask

  // rst_n in each clk cycle of a COEFF_HIGH write, then a read-back of every coefficient
  function automatic logic [63:0] rewritten(logic [63:0] word);
    return ~word ^ 64'h0000_0001_0000_0001;
  endfunction

  task automatic run_calibration_reset(string name);
    logic [63:0] word, old_word, new_word;
    logic [31:0] index, rdata;
    bit acked;
    bit target [2][1024];
    real assert_ns;
    int phase, written = 0, kept = 0, twice = 0;
    bit camera;
    int column;

    load_case(name);
    reset_both();
    configure();

    foreach (target[c, i])
      target[c][i] = 1'b0;
    for (phase = 0; phase < 200; phase++) begin
      camera = phase[0];
      column = (phase * 37 + 5) % 1024;
      old_word = camera ? coeff_b[column] : coeff_a[column];
      new_word = rewritten(old_word);
      target[camera][column] = 1'b1;
      reg_write_word(COEFF_INDEX_ADDR, {21'd0, camera, 10'(column)});
      reg_write_word(COEFF_LOW_ADDR, new_word[31:0]);
      acked = 1'b0;
      fork
        begin
          reg_access(1'b1, COEFF_HIGH_ADDR, new_word[63:32], rdata, acked, 1'b0);
          swept_ack_ns = ack_ns;
        end
        begin
          @(posedge reg_clk);
          repeat (phase) @(posedge clk);
          #(DRIVE_NS);
          rst_n = 1'b0;
          assert_ns = $realtime;
          repeat (core_reset_cycles) @(posedge clk);
          #(DRIVE_NS);
          rst_n = 1'b1;
        end
      join
      if (!acked)
        fail($sformatf("rst_n %0d cycles into a COEFF_HIGH write: no reg_ack", phase));

      // See where COEFF_INDEX went; the column itself is judged in the read-back
      reg_read_word(COEFF_INDEX_ADDR, index);
      if (index[10:0] == {camera, 10'(column + 2)})
        twice++;
      else if (index[10:0] != {camera, 10'(column + 1)})
        fail($sformatf("rst_n %0d cycles into a COEFF_HIGH write to column %0d of camera %0d: COEFF_INDEX is 0x%03h",
                       phase, column, camera, index[10:0]));
      if (assert_ns > swept_ack_ns + 4.0 * reg_period_ns)
        break;
    end
    $display("calibration reset: rst_n in %0d clk cycles of a COEFF_HIGH write, %0d moved COEFF_INDEX twice", phase + 1, twice);

    // Hold rst_n long across the end of a COEFF_HIGH write, so that the host raises its next
    // access, a read of the next column, inside the reset, and let the reset bounce: rst_n is
    // released for one cycle and asserted again as the read reaches the request synchronizer. The
    // core must take that read as a new access, not as a repeat of the write.
    for (phase = 0; phase < 60; phase++) begin
      logic [63:0] next_word, next_old;
      bit read_acked;
      camera = phase[0];
      column = (phase * 53 + 11) % 1023;
      old_word = camera ? coeff_b[column] : coeff_a[column];
      new_word = rewritten(old_word);
      next_old = camera ? coeff_b[column + 1] : coeff_a[column + 1];
      target[camera][column] = 1'b1;
      reg_write_word(COEFF_INDEX_ADDR, {21'd0, camera, 10'(column)});
      reg_write_word(COEFF_LOW_ADDR, new_word[31:0]);
      acked = 1'b0;
      read_acked = 1'b0;
      fork
        begin
          reg_access(1'b1, COEFF_HIGH_ADDR, new_word[63:32], rdata, acked, 1'b0);
          swept_ack_ns = ack_ns;
          reg_access(1'b0, COEFF_LOW_ADDR, '0, rdata, read_acked, 1'b0);
          next_word[31:0] = rdata;
        end
        begin
          @(posedge reg_clk);
          repeat (phase) @(posedge clk);
          #(DRIVE_NS);
          rst_n = 1'b0;
          assert_ns = $realtime;
          repeat (LONG_RESET_CYCLES) @(posedge clk);
          #(DRIVE_NS);
          rst_n = 1'b1;
          @(posedge clk);
          #(DRIVE_NS);
          rst_n = 1'b0;
          repeat (core_reset_cycles) @(posedge clk);
          #(DRIVE_NS);
          rst_n = 1'b1;
        end
      join
      if (!acked || !read_acked) begin
        fail($sformatf("rst_n %0d cycles into a COEFF_HIGH write and the read after it: no reg_ack", phase));
        continue;
      end
      reg_read_word(COEFF_HIGH_ADDR, next_word[63:32]);
      if (next_word !== next_old && !(target[camera][column + 1] && next_word === rewritten(next_old)))
        fail($sformatf("rst_n %0d cycles into a COEFF_HIGH write to column %0d of camera %0d: the read after it returned 0x%016h, not column %0d",
                       phase, column, camera, next_word, column + 1));
      if (assert_ns > swept_ack_ns + 4.0 * reg_period_ns)
        break;
    end
    $display("calibration reset: rst_n of %0d cycles with a bounce, in %0d clk cycles of a COEFF_HIGH write, with the next read raised inside it",
             LONG_RESET_CYCLES, phase + 1);

    // Read back every column of both cameras
    for (int c = 0; c < 2; c++) begin
      reg_write_word(COEFF_INDEX_ADDR, {21'd0, 1'(c), 10'd0});
      for (int i = 0; i < 1024; i++) begin
        reg_read_word(COEFF_LOW_ADDR, word[31:0]);
        reg_read_word(COEFF_HIGH_ADDR, word[63:32]);
        old_word = c ? coeff_b[i] : coeff_a[i];
        if (target[c][i] && word === rewritten(old_word))
          written++;
        else if (target[c][i] && word === old_word)
          kept++;
        else if (target[c][i])
          fail($sformatf("camera %0d column %0d reads 0x%016h, neither its old word 0x%016h nor its new one", c, i, word, old_word));
        else if (word !== old_word)
          fail($sformatf("camera %0d column %0d reads 0x%016h, but it was not written and holds 0x%016h", c, i, word, old_word));
      end
    end
    $display("calibration reset: read-back of 2048 columns, %0d written columns hold the new word, %0d the old", written, kept);

    // Restore the case calibration, then stream it: the load happens with both cameras quiet
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 1024; i++) begin
        if (target[c][i] || (i > 0 && target[c][i - 1])) begin
          old_word = c ? coeff_b[i] : coeff_a[i];
          reg_write_word(COEFF_INDEX_ADDR, {21'd0, 1'(c), 10'(i)});
          reg_write_word(COEFF_LOW_ADDR, old_word[31:0]);
          reg_write_word(COEFF_HIGH_ADDR, old_word[63:32]);
        end
      end
    end
    foreach (setup_addr[i])
      reg_write_word(setup_addr[i], setup_data[i]);
    wait_idle();
    $display("stream: start at %0.0f ns", $realtime);
    replay(1'b0);
  endtask

  // Camera words for the directed runs
  function automatic logic [39:0] column_word(int column, logic [7:0] number);
    logic [39:0] word;
    word[15:0] = 16'(100 + 40 * column);
    word[27:16] = 12'h800;
    word[35:28] = 8'h20;
    word[36] = column == 0;
    word[37] = 1'b1;
    word[38] = 1'b0;
    word[39] = column < 8 ? number[column & 7] : 1'b0;
    return word;
  endfunction

  // Hold one word until the edge that takes it; call right after a clk edge
  task automatic send_word(input bit camera, input logic [39:0] word);
    int cycles = 0;
    #(DRIVE_NS);
    if (camera) begin
      cam_b_valid = 1'b1;
      cam_b_data = word;
    end else begin
      cam_a_valid = 1'b1;
      cam_a_data = word;
    end
    forever begin
      @(negedge clk);
      if (camera ? cam_b_ready : cam_a_ready)
        break;
      if (++cycles > 5000)
        abort_run($sformatf("camera %s never ready", camera ? "B" : "A"));
    end
    @(posedge clk);
  endtask

  task automatic stop_words(input bit camera);
    #(DRIVE_NS);
    if (camera)
      cam_b_valid = 1'b0;
    else
      cam_a_valid = 1'b0;
  endtask

  task automatic send_columns(input bit camera, input logic [7:0] number, input int first, input int last);
    @(posedge clk);
    for (int column = first; column <= last; column++)
      send_word(camera, column_word(column, number));
    stop_words(camera);
  endtask

  task automatic send_outside(input bit camera, input int count);
    @(posedge clk);
    for (int i = 0; i < count; i++)
      send_word(camera, column_word(5, 8'd0));
    stop_words(camera);
  endtask

  // Wait until each camera holds the given number of complete banks; the write side keeps
  // alternating banks after a drop, so which bank holds a profile is not judged
  task automatic wait_complete_banks(input int banks_a, input int banks_b, input string where);
    logic [31:0] status;
    int reads = 0;
    do begin
      reg_read_word(STATUS_ADDR, status);
      if (++reads > 100) begin
        fail($sformatf("%s: STATUS stays 0x%02h, expected %0d complete banks of camera A and %0d of camera B",
                       where, status[5:0], banks_a, banks_b));
        return;
      end
    end while ($countones(status[3:2]) != banks_a || $countones(status[5:4]) != banks_b || status[1:0] != 2'b00);
  endtask

  // Time COEFF_LOW reads of column 1023 of one camera, each raised at a given reg_clk cycle, in
  // reg_clk cycles from the raise to reg_ack
  localparam int TIMED_READS = 8;
  localparam int TIMED_READ_SPACING = 24;

  task automatic time_coefficient_reads(input bit camera, input longint first_cycle, output int cycles [TIMED_READS]);
    logic [31:0] unused;
    longint raised;
    for (int i = 0; i < TIMED_READS; i++) begin
      while (reg_cycles < first_cycle + i * TIMED_READ_SPACING)
        @(posedge reg_clk);
      reg_write_word(COEFF_INDEX_ADDR, {21'd0, camera, 10'd1023});
      raised = reg_cycles + 1;
      reg_read_word(COEFF_LOW_ADDR, unused);
      cycles[i] = int'(reg_cycles - raised);
    end
  endtask

  // Both cameras' calibration accesses are the same logic, so with both cameras idle a read of
  // either, raised in the same phase of reg_clk against clk, must be acknowledged in the same cycle.
  // The phases repeat after the least common multiple of the two periods.
  task automatic compare_coefficient_reads();
    longint clk_ps, reg_ps, common, remainder, repeat_cycles, first;
    int cycles_a [TIMED_READS];
    int cycles_b [TIMED_READS];
    int fastest, slowest;
    clk_ps = longint'(clk_period_ns * 1000.0);
    reg_ps = longint'(reg_period_ns * 1000.0);
    common = clk_ps;
    remainder = reg_ps;
    while (remainder != 0) begin
      longint next;
      next = common % remainder;
      common = remainder;
      remainder = next;
    end
    repeat_cycles = clk_ps / common;
    if (repeat_cycles > 20000) begin
      $display("register map: the clock phases repeat only after %0d reg_clk cycles, so the cameras' read times are not compared",
               repeat_cycles);
      return;
    end
    first = reg_cycles + 4;
    time_coefficient_reads(1'b1, first, cycles_b);
    time_coefficient_reads(1'b0, first + repeat_cycles * ((TIMED_READS * TIMED_READ_SPACING) / repeat_cycles + 1), cycles_a);
    fastest = cycles_b[0];
    slowest = cycles_b[0];
    for (int i = 0; i < TIMED_READS; i++) begin
      if (cycles_a[i] != cycles_b[i])
        fail($sformatf("COEFF_LOW read %0d took %0d reg_clk cycles on camera A and %0d on camera B in the same clock phase",
                       i, cycles_a[i], cycles_b[i]));
      fastest = cycles_b[i] < fastest ? cycles_b[i] : fastest;
      slowest = cycles_b[i] > slowest ? cycles_b[i] : slowest;
    end
    $display("register map: %0d COEFF_LOW reads of each camera in matching clock phases took %0d to %0d reg_clk cycles",
             TIMED_READS, fastest, slowest);
  endtask

  // Register map, reset values and the count registers
  task automatic run_register_map();
    logic [31:0] value, previous;
    logic [31:0] pattern [SETTINGS];
    logic [15:0] unlisted [8] = '{16'h0018, 16'h001C, 16'h003C, 16'h0048, 16'h007C, 16'h008C, 16'h0100, 16'hFFFC};
    logic [15:0] read_only [6] = '{ID_ADDR, STATUS_ADDR, PROFILE_COUNT_ADDR, STEP_BOUND_ADDR, CORRECTION_X_ADDR, CORRECTION_Z_ADDR};
    logic [63:0] word;
    longint raise_cycle, ack_cycle, last_cycle;
    int count_a, count_b;

    reset_both();

    // Reset values
    expect_register(ID_ADDR, 32'hFFFF_FFFF, ID_VALUE, "reset value of ID");
    for (int s = 0; s < SETTINGS; s++)
      expect_register(SETTING_ADDR[s], SETTING_MASK[s], SETTING_RESET[s], "reset value");
    expect_register(STATUS_ADDR, 32'h3F, 32'h0, "reset value of STATUS");
    expect_register(PROFILE_COUNT_ADDR, 32'hFFFF, 32'h0, "reset value of PROFILE_COUNT");
    expect_register(ERROR_COUNT_ADDR, 32'hFFFF_FFFF, 32'h0, "reset value of ERROR_COUNT");
    expect_register(PAIR_DROP_COUNT_ADDR, 32'hFFFF, 32'h0, "reset value of PAIR_DROP_COUNT");
    expect_register(STEP_BOUND_ADDR, 32'hFFFF_FFFF, 32'h0, "reset value of STEP_BOUND");
    expect_register(CORRECTION_X_ADDR, 32'hFFFF, 32'h0, "reset value of CORRECTION_X");
    expect_register(CORRECTION_Z_ADDR, 32'hF_FFFF, 32'h0, "reset value of CORRECTION_Z");
    $display("register map: reset values read");

    // Bits outside a register's fields read 0: all 32 bits of each reset value
    for (int s = 0; s < SETTINGS; s++)
      expect_register(SETTING_ADDR[s], 32'hFFFF_FFFF, SETTING_RESET[s], "all bits of the reset value");
    expect_register(STATUS_ADDR, 32'hFFFF_FFFF, 32'h0, "all bits of the reset value of STATUS");
    expect_register(PROFILE_COUNT_ADDR, 32'hFFFF_FFFF, 32'h0, "all bits of the reset value of PROFILE_COUNT");
    expect_register(PAIR_DROP_COUNT_ADDR, 32'hFFFF_FFFF, 32'h0, "all bits of the reset value of PAIR_DROP_COUNT");
    expect_register(CORRECTION_X_ADDR, 32'hFFFF_FFFF, 32'h0, "all bits of the reset value of CORRECTION_X");
    expect_register(CORRECTION_Z_ADDR, 32'hFFFF_FFFF, 32'h0, "all bits of the reset value of CORRECTION_Z");

    // Write and read every setting with two patterns
    for (int s = 0; s < SETTINGS; s++) begin
      reg_write_word(SETTING_ADDR[s], 32'hFFFF_FFFF);
      expect_register(SETTING_ADDR[s], 32'hFFFF_FFFF, SETTING_MASK[s], "all ones");
      reg_write_word(SETTING_ADDR[s], 32'h5555_5555 ^ 32'(s));
      expect_register(SETTING_ADDR[s], SETTING_MASK[s], 32'h5555_5555 ^ 32'(s), "alternate bits");
      pattern[s] = (32'hAAAA_AAAA ^ 32'(s << 1)) & SETTING_MASK[s];
      reg_write_word(SETTING_ADDR[s], pattern[s]);
    end
    reg_write_word(COEFF_INDEX_ADDR, 32'h0000_05A5);
    expect_register(COEFF_INDEX_ADDR, 32'hFFFF_FFFF, 32'h5A5, "COEFF_INDEX");

    // Bits 1:0 of the address are ignored
    expect_register(16'h0003, 32'hFFFF_FFFF, ID_VALUE, "ID at byte address 0x0003");
    reg_write_word(PITCH_B_ADDR | 16'h0002, 32'h0000_0123);
    expect_register(PITCH_B_ADDR, 32'hFFF, 32'h123, "PITCH_B written at byte address 0x0026");
    reg_write_word(PITCH_B_ADDR, pattern[2]);

    // Unlisted addresses read 0 and ignore writes; read-only registers ignore writes
    foreach (unlisted[i]) begin
      reg_write_word(unlisted[i], 32'hFFFF_FFFF);
      expect_register(unlisted[i], 32'hFFFF_FFFF, 32'h0, "unlisted address");
    end
    foreach (read_only[i]) begin
      reg_read_word(read_only[i], previous);
      reg_write_word(read_only[i], ~previous);
      expect_register(read_only[i], 32'hFFFF_FFFF, previous, "write to a read-only register");
    end
    check_settings(pattern, -1, '0, "after writes to unlisted and read-only addresses");
    expect_register(COEFF_INDEX_ADDR, 32'h7FF, 32'h5A5, "COEFF_INDEX after other writes");
    $display("register map: read and write checked");

    // reg_rst_n keeps everything in the core
    pulse_port_reset();
    check_settings(pattern, -1, '0, "after reg_rst_n");

    // rst_n returns the settings to their reset values and keeps COEFF_INDEX and the staged half
    reg_write_word(COEFF_INDEX_ADDR, 32'h0000_07FF);
    reg_write_word(COEFF_LOW_ADDR, 32'h1357_9BDF);
    pulse_core_reset();
    check_settings(SETTING_RESET, -1, '0, "after rst_n");
    expect_register(COEFF_INDEX_ADDR, 32'h7FF, 32'h7FF, "COEFF_INDEX after rst_n");
    reg_write_word(COEFF_HIGH_ADDR, 32'h2468_ACE0);

    // COEFF_HIGH moves the column on, wrapping within the camera
    expect_register(COEFF_INDEX_ADDR, 32'h7FF, 32'h400, "COEFF_INDEX after a write to column 1023 of camera B");
    read_coefficient(1'b1, 1023, word);
    if (word !== 64'h2468_ACE0_1357_9BDF)
      fail($sformatf("camera B column 1023 reads 0x%016h, the staged half across rst_n gives 0x2468ace013579bdf", word));
    expect_register(COEFF_INDEX_ADDR, 32'h7FF, 32'h400, "COEFF_INDEX after a read of column 1023 of camera B");
    reg_write_word(COEFF_INDEX_ADDR, 32'h0000_03FF);
    reg_write_word(COEFF_LOW_ADDR, 32'hFEDC_BA98);
    reg_write_word(COEFF_HIGH_ADDR, 32'h7654_3210);
    reg_write_word(COEFF_LOW_ADDR, 32'h0F0F_0F0F);
    reg_write_word(COEFF_HIGH_ADDR, 32'hF0F0_F0F0);
    expect_register(COEFF_INDEX_ADDR, 32'h7FF, 32'h001, "COEFF_INDEX after writes to columns 1023 and 0 of camera A");
    read_coefficient(1'b0, 1023, word);
    if (word !== 64'h7654_3210_FEDC_BA98)
      fail($sformatf("camera A column 1023 reads 0x%016h, expected 0x76543210fedcba98", word));
    read_coefficient(1'b0, 0, word);
    if (word !== 64'hF0F0_F0F0_0F0F_0F0F)
      fail($sformatf("camera A column 0 reads 0x%016h, expected 0xf0f0f0f00f0f0f0f", word));
    expect_register(COEFF_INDEX_ADDR, 32'h7FF, 32'h001, "COEFF_INDEX after a read of column 0 of camera A");
    read_coefficient(1'b1, 1023, word);
    if (word !== 64'h2468_ACE0_1357_9BDF)
      fail($sformatf("camera B column 1023 reads 0x%016h after writes to camera A", word));
    $display("register map: calibration access checked");
    compare_coefficient_reads();

    // Words outside a profile, counted and saturating
    fork
      send_outside(1'b0, 5);
      send_outside(1'b1, 7);
    join
    repeat (8) @(posedge clk);
    expect_register(ERROR_COUNT_ADDR, 32'hFFFF_FFFF, 32'h0705_0000, "words outside a profile");
    send_outside(1'b0, 300);
    repeat (8) @(posedge clk);
    expect_register(ERROR_COUNT_ADDR, 32'hFFFF_FFFF, 32'h07FF_0000, "saturated count of words outside a profile");
    reg_write_word(ERROR_COUNT_ADDR, 32'h1234_5678);
    expect_register(ERROR_COUNT_ADDR, 32'hFFFF_FFFF, 32'h0, "ERROR_COUNT after a write");

    // A write that meets a count in the same cycle clears, and that count is lost: both cameras
    // count in every cycle, so the write must meet one, and the counts restart from the write
    fork
      send_outside(1'b0, 400);
      send_outside(1'b1, 400);
      begin
        repeat (300) @(posedge clk);
        raise_cycle = clk_cycles;
        reg_write_word(ERROR_COUNT_ADDR, 32'h0);
        ack_cycle = clk_cycles;
      end
    join
    last_cycle = clk_cycles;
    repeat (8) @(posedge clk);
    reg_read_word(ERROR_COUNT_ADDR, value);
    count_a = value[23:16];
    count_b = value[31:24];
    $display("register map: ERROR_COUNT write raised at cycle %0d, acknowledged at %0d, last word at %0d, counts %0d and %0d",
             raise_cycle, ack_cycle, last_cycle, count_a, count_b);
    if (count_a != count_b || count_a < last_cycle - ack_cycle - 2 || count_a > last_cycle - raise_cycle + 2 || value[15:0] != 0)
      fail($sformatf("ERROR_COUNT reads 0x%08h after a write among counts; words outside a profile after the write: %0d to %0d",
                     value, last_cycle - ack_cycle, last_cycle - raise_cycle));

    // Framing errors, one on each camera, each leaving the next profile admitted
    reg_write_word(ERROR_COUNT_ADDR, 32'h0);
    fork
      begin
        send_columns(1'b0, 8'd0, 0, 3);
        send_columns(1'b0, 8'd0, 0, 1023);
      end
      begin
        send_columns(1'b1, 8'd1, 0, 10);
        send_columns(1'b1, 8'd1, 0, 1023);
      end
    join
    repeat (8) @(posedge clk);
    expect_register(ERROR_COUNT_ADDR, 32'hFFFF_FFFF, 32'h0000_0101, "framing errors");

    // Profile numbers 0 on A and 1 on B: A is the older and is dropped
    wait_complete_banks(0, 1, "camera A profile 0 dropped against camera B profile 1");
    expect_register(PAIR_DROP_COUNT_ADDR, 32'hFFFF_FFFF, 32'h0001, "camera A drop");

    // Profile number 2 on A: now B is the older and is dropped
    send_columns(1'b0, 8'd2, 0, 1023);
    wait_complete_banks(1, 0, "camera B profile 1 dropped against camera A profile 2");
    expect_register(PAIR_DROP_COUNT_ADDR, 32'hFFFF_FFFF, 32'h0101, "camera B drop");
    expect_register(PROFILE_COUNT_ADDR, 32'hFFFF, 32'h0, "PROFILE_COUNT with no profile started");
    reg_write_word(PAIR_DROP_COUNT_ADDR, 32'hFFFF_FFFF);
    expect_register(PAIR_DROP_COUNT_ADDR, 32'hFFFF, 32'h0, "PAIR_DROP_COUNT after a write");
    expect_register(ERROR_COUNT_ADDR, 32'hFFFF_FFFF, 32'h0000_0101, "ERROR_COUNT after a PAIR_DROP_COUNT write");

    // rst_n marks the banks empty and clears the counts
    pulse_core_reset();
    expect_register(STATUS_ADDR, 32'h3F, 32'h0, "STATUS after rst_n");
    expect_register(ERROR_COUNT_ADDR, 32'hFFFF_FFFF, 32'h0, "ERROR_COUNT after rst_n");
    $display("register map: counts checked");
  endtask

  // Main sequence
  string test = "workload";
  string case_name;

  initial begin
    void'($value$plusargs("test=%s", test));
    case_name = test;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases_dir=%s", cases_root));
    void'($value$plusargs("profile_cycles_limit=%d", profile_cycles_limit));

    // The register port runs at its 50 ns in the workload and in the reset sweeps, whose reset
    // lengths are counted in its cycles. Elsewhere a faster reg_clk shortens the set-up, and in
    // the rewrite run it lets the rewrite cross more columns while the profiles stream.
    if (test == "workload" || test == "regport" || test == "read_reset")
      reg_period_ns = 50.0;
    else if (test == "recal")
      reg_period_ns = 10.0;
    else
      reg_period_ns = 20.0;
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    $display("run %s: clk %0.2f ns, reg_clk %0.2f ns, core reset %0d clk cycles", test, clk_period_ns, reg_period_ns,
             core_reset_cycles);

    case (test)
      "workload": begin
        run_case(case_name);
        report_figures();
      end
      "backpressure", "slow_line", "degenerate", "framing", "reset", "skew", "height_steps", "gaps", "sparse",
      "walls", "pitch_write", "pitch_admit", "overflow":
        run_case(case_name);

      // Group cases into one run each, since sign-off allows twelve runs
      "settings": begin
        run_case("settings");
        run_case("pitch_write");
        run_case("pitch_admit");
      end
      "heights": begin
        run_case("height_steps");
        run_case("gaps");
        run_case("sparse");
        run_case("walls");
        run_case("overflow");
        run_blend();
      end
      "blend":
        run_blend();
      "recal":
        run_recal(case_name);
      "regport": begin
        run_register_port_resets();
        $display("figures: run %s streams no profile, so profile_cycles is not measured", test);
      end
      "read_reset": begin
        reset_both();
        sweep_read_reset();
      end
      "calreset":
        run_calibration_reset(test == case_name ? "degenerate" : case_name);
      "regmap": begin
        run_register_map();
        $display("figures: run %s streams no profile, so profile_cycles is not measured", test);
      end
      default:
        fail($sformatf("no run is named %s", test));
    endcase
    finish_run();
  end

endmodule
