// Register port monitor

module register_port_monitor (
  input logic        reg_clk,
  input logic        request_level,
  input logic        acknowledge_seen,
  input logic        acknowledge_level,
  input logic [31:0] read_data
);

  initial
    pfu_tb.note_port_monitor();

  // Report the loads of reg_rdata, at the edges that finish a transfer
  always @(posedge reg_clk)
    if (request_level && acknowledge_seen)
      pfu_tb.note_rdata_load($realtime);

  always @(read_data)
    pfu_tb.note_read_data_change($realtime);

  always @(posedge acknowledge_level)
    pfu_tb.note_acknowledge_rise();

endmodule

bind register_port register_port_monitor u_monitor (
  .reg_clk(reg_clk),
  .request_level(request_level),
  .acknowledge_seen(acknowledge_seen),
  .acknowledge_level(acknowledge_level),
  .read_data(read_data)
);
