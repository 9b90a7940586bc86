// Reset synchronizer

module reset_synchronizer #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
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

  assign reset = !second_stage;

endmodule
