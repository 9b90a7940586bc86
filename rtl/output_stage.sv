// Output buffer and points in flight

module output_stage
  import pfu_pkg::*;
(
  input  logic        clk,
  input  logic        write_clk,
  input  logic        rst,

  // Fused words from the back end
  input  logic        word_valid,
  input  logic [31:0] word,

  // Points emitted by the resamplers
  input  logic        emitted_a,
  input  logic        emitted_b,
  output logic        credit_ok_a,
  output logic        credit_ok_b,

  // Fused stream
  input  logic        out_ready,
  output logic        out_valid_raw,
  output logic [31:0] out_data
);

  // Write side, on the back-end clock
  // The confidence field holds at most 30, so bits 27:25 are not stored.
  logic [28:0] storage [OUTPUT_DEPTH];
  logic [3:0]  write_pointer;

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
    end else if (word_valid) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (word_valid) begin
      storage[write_pointer] <= {word[31:28], word[24:0]};
    end
  end

  // Read side and counts
  logic [3:0] read_pointer;
  logic [4:0] fill;
  logic [4:0] in_flight_a;
  logic [4:0] in_flight_b;
  logic       sent;

  assign out_valid_raw = fill != 5'd0;
  assign out_data = {storage[read_pointer][28:25], 3'd0, storage[read_pointer][24:0]};
  assign sent = out_valid_raw && out_ready;
  assign credit_ok_a = !in_flight_a[4];
  assign credit_ok_b = !in_flight_b[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 4'd0;
      fill <= 5'd0;
      in_flight_a <= 5'd0;
      in_flight_b <= 5'd0;
    end else begin
      read_pointer <= read_pointer + 4'(sent);
      fill <= fill + 5'(word_valid) - 5'(sent);
      in_flight_a <= in_flight_a + 5'(emitted_a) - 5'(sent);
      in_flight_b <= in_flight_b + 5'(emitted_b) - 5'(sent);
    end
  end

  // Every point in flight has a place in the buffer
  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(fill == 5'd16 && word_valid && !sent) && in_flight_a <= 5'd16 && in_flight_b <= 5'd16);

endmodule
