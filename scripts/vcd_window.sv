// Activity dump of one window

`timescale 1ns / 1ps

`ifndef VCD_SCOPE
`define VCD_SCOPE pfu_tb.dut
`endif

module vcd_window;

  string file_name;
  real start_ns;
  real end_ns;
  bit reached = 1'b0;

  // Dump the design from the window's start and end the run at its end
  // The run stops at the window's end, so that the dump holds exactly the
  // window and no trailing checkpoint of unknown values.
  initial begin
    if (!$value$plusargs("vcd_file=%s", file_name) || !$value$plusargs("vcd_start_ns=%f", start_ns)
        || !$value$plusargs("vcd_end_ns=%f", end_ns) || end_ns <= start_ns) begin
      $display("vcd_window: needs +vcd_file, +vcd_start_ns and a later +vcd_end_ns");
      $fatal(1);
    end
    #(start_ns);
    $dumpfile(file_name);
    $dumpvars(0, `VCD_SCOPE);
    $display("vcd_window: dumping to %s from %0.1f ns", file_name, $realtime);
    #(end_ns - start_ns);
    reached = 1'b1;
    $dumpflush;
    $display("vcd_window: window ends at %0.1f ns", $realtime);
    $finish;
  end

  // Accept a run that the bench ends at the window's end
  // The bench gives the window in whole nanoseconds, so its own end can fall
  // just short of the rounded figure.
  final begin
    if (!reached && $realtime > end_ns - 1.0)
      $display("vcd_window: window ends at %0.1f ns", $realtime);
    else if (!reached)
      $display("vcd_window: the run ended at %0.1f ns, before the window's end", $realtime);
  end

endmodule
