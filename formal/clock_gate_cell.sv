// Clock gate cell for the proofs

// Pass the clock through
// The proofs run on one clock, which cannot be gated. Every register behind
// the resampler's correction gate is written only under a term of the gate's
// enable, so the open gate gives the same register values.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
