// Two-flop synchronizer

module synchronizer #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  if (ASYNC_RESET) begin : g_async_reset
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        first_stage <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        first_stage <= d;
        q <= first_stage;
      end
    end
  end else begin : g_sync_reset
    always_ff @(posedge clk) begin
      if (rst) begin
        first_stage <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        first_stage <= d;
        q <= first_stage;
      end
    end
  end

endmodule
