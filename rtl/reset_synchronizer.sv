// Reset synchronizer

module reset_synchronizer #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  if (ASYNC_ASSERT) begin : g_async_assert
    // Clear both stages at once and release after two edges
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end
  end else begin : g_sync
    // Sample the port at every edge, so the reset starts and ends two edges late
    always_ff @(posedge clk) begin
      first_stage <= reset_n;
      second_stage <= first_stage;
    end
  end

  // Take the reset straight from the port in test mode
  // The bypass is a library mux kept as placed, so that synthesis cannot fold
  // the port into the functional reset logic, where no case analysis would
  // cut it and the port would reach every register's data input.
  logic synchronized_reset;
  logic port_reset;

  assign synchronized_reset = !second_stage;
  assign port_reset = !reset_n;

  (* dont_touch = "true" *)
  sg13g2_mux2_1 u_bypass (
    .A0(synchronized_reset),
    .A1(port_reset),
    .S(test_mode),
    .X(reset)
  );

endmodule
