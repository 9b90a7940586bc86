// Step bound patch logic

module step_bound_patch (
  input  logic        rst,
  input  logic        busy,
  input  logic        taken_write,
  input  logic [15:2] taken_address,
  input  logic [7:0]  taken_wdata,
  input  logic [7:0]  step_bound,
  input  logic [7:0]  read_value,
  input  logic [11:0] step_x,
  output logic [7:0]  step_bound_next,
  output logic [7:0]  read_value_next,
  output logic [11:0] bounded_x
);

  logic               selected;
  logic signed [11:0] bound_x;

  // Decode STEP_BOUND
  // No memory access uses this address, so a request there completes while
  // busy is set, and the base read value is 0.
  assign selected = taken_address == 14'h000E;

  // Write and reset the bound
  assign step_bound_next = rst ? 8'd6 : (busy && taken_write && selected) ? taken_wdata : step_bound;

  // Add the bound to the read value
  assign read_value_next = read_value | ({8{selected}} & step_bound);

  // Bound the X step
  always_comb begin
    bound_x = signed'({4'd0, step_bound});
    if (signed'(step_x) > bound_x) begin
      bounded_x = bound_x;
    end else if (signed'(step_x) < -bound_x) begin
      bounded_x = -bound_x;
    end else begin
      bounded_x = step_x;
    end
  end

endmodule
