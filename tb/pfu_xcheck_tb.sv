// Unknown control outputs after reset

`timescale 1ns / 1ps

// Run in four states. With +no_reset neither reset is ever asserted, the control
// outputs stay unknown, and the run must end with XCHECK FAIL and exit status 1;
// that is how the check was seen to fail on a bad input.
module pfu_xcheck_tb;

  localparam real CLK_PERIOD_NS = 8.51;
  localparam real REG_PERIOD_NS = 50.0;
  localparam int CHECKED_CYCLES = 3000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  int unknown = 0;
  int checked = 0;
  bit checking = 1'b0;

  // Check the controls in the middle of every cycle once the resets have acted
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({cam_a_ready, cam_b_ready, out_valid})) begin
        unknown++;
        if (unknown <= 10)
          $display("unknown at %0.1f ns: cam_a_ready %b cam_b_ready %b out_valid %b", $realtime, cam_a_ready,
                   cam_b_ready, out_valid);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(reg_ack)) begin
        unknown++;
        if (unknown <= 10)
          $display("unknown at %0.1f ns: reg_ack %b", $realtime, reg_ack);
      end
    end
  end

  // Register access with a bound on the wait
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int cycles = 0;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 64);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      $display("no reg_ack for a %s of 0x%04h", write ? "write" : "read", addr);
    @(posedge reg_clk);
    reg_req <= 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    bit no_reset;

    no_reset = $test$plusargs("no_reset");
    $display("xcheck: %s", no_reset ? "resets never asserted" : "both resets asserted");

    // Assert both resets at their minimum lengths, with clocks running
    if (!no_reset) begin
      #1;
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
    end
    repeat (16) @(posedge clk);
    repeat (3) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    $display("xcheck: checking from %0.1f ns", $realtime);

    // Idle, register traffic, and words outside a profile on both cameras
    repeat (200) @(posedge clk);
    access(1'b0, 16'h0000, '0, value);
    $display("xcheck: ID reads 0x%08h", value);
    access(1'b1, 16'h0020, 32'h0000_0190, value);
    access(1'b0, 16'h0020, '0, value);
    @(posedge clk);
    cam_a_valid <= 1'b1;
    cam_b_valid <= 1'b1;
    cam_a_data <= 40'h20_8000_0100;
    cam_b_data <= 40'h20_8000_0100;
    repeat (100) @(posedge clk);
    cam_a_valid <= 1'b0;
    cam_b_valid <= 1'b0;
    access(1'b0, 16'h0010, '0, value);
    $display("xcheck: ERROR_COUNT reads 0x%08h", value);
    while (checked < CHECKED_CYCLES)
      @(posedge clk);

    $display("xcheck: %0d samples of the control outputs, %0d unknown", checked, unknown);
    if (unknown == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("control outputs unknown after reset");
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1.0e6;
    $error("watchdog: no verdict after 1 ms");
    $finish;
  end

endmodule
