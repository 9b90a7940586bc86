// Register port monitor

module register_port_monitor (
  input logic        reg_clk,
  input logic        request_level,
  input logic        acknowledge_seen,
  input logic        acknowledge_level,
  input logic [31:0] read_data
);

  real bound_ns = 8.51;
  int rdata_loads = 0;
  int read_data_changes = 0;
  int close_loads = 0;
  int acknowledge_rises = 0;
  real last_load_ns = -1.0e9;
  real last_change_ns = -1.0e9;
  real nearest_load_after_ns = 1.0e9;
  real nearest_change_after_ns = 1.0e9;

  // Bound the skew by one core period
  initial
    void'($value$plusargs("period_ns=%f", bound_ns));

  // Judge each load of reg_rdata, at the edges that finish a transfer
  always @(posedge reg_clk) begin
    if (request_level && acknowledge_seen) begin
      rdata_loads++;
      last_load_ns = $realtime;
      if ($realtime - last_change_ns < nearest_load_after_ns)
        nearest_load_after_ns = $realtime - last_change_ns;
      if ($realtime - last_change_ns < bound_ns) begin
        close_loads++;
        $display("ERROR register port monitor: reg_rdata loaded at %0.2f ns, %0.2f ns after the core's read data changed",
                 $realtime, $realtime - last_change_ns);
      end
    end
  end

  // Judge each change of the core's read data
  always @(read_data) begin
    read_data_changes++;
    last_change_ns = $realtime;
    if ($realtime - last_load_ns < nearest_change_after_ns)
      nearest_change_after_ns = $realtime - last_load_ns;
    if ($realtime - last_load_ns < bound_ns) begin
      close_loads++;
      $display("ERROR register port monitor: the core's read data changed at %0.2f ns, %0.2f ns after reg_rdata was loaded",
               $realtime, $realtime - last_load_ns);
    end
  end

  always @(posedge acknowledge_level)
    acknowledge_rises++;

endmodule

bind register_port register_port_monitor u_monitor (
  .reg_clk(reg_clk),
  .request_level(request_level),
  .acknowledge_seen(acknowledge_seen),
  .acknowledge_level(acknowledge_level),
  .read_data(read_data)
);
