// Confidence-weighted fusion

module fusion (
  input  logic        clk,
  input  logic        rst,

  input  logic        pair_valid,
  input  logic [9:0]  pair_index,
  input  logic [19:0] z_a,
  input  logic [19:0] z_b,
  input  logic [3:0]  weight_a,
  input  logic [3:0]  weight_b,
  input  logic        usable_a,
  input  logic        usable_b,

  output logic        word_valid,
  output logic [31:0] word,
  output logic        busy
);

  // Rounded reciprocal of the weight total, floor((65536 + s/2) / s)
  function automatic logic [15:0] blend_factor(input logic [4:0] total);
    case (total)
      5'd2: blend_factor = 16'd32768;
      5'd3: blend_factor = 16'd21845;
      5'd4: blend_factor = 16'd16384;
      5'd5: blend_factor = 16'd13107;
      5'd6: blend_factor = 16'd10923;
      5'd7: blend_factor = 16'd9362;
      5'd8: blend_factor = 16'd8192;
      5'd9: blend_factor = 16'd7282;
      5'd10: blend_factor = 16'd6554;
      5'd11: blend_factor = 16'd5958;
      5'd12: blend_factor = 16'd5461;
      5'd13: blend_factor = 16'd5041;
      5'd14: blend_factor = 16'd4681;
      5'd15: blend_factor = 16'd4369;
      5'd16: blend_factor = 16'd4096;
      5'd17: blend_factor = 16'd3855;
      5'd18: blend_factor = 16'd3641;
      5'd19: blend_factor = 16'd3449;
      5'd20: blend_factor = 16'd3277;
      5'd21: blend_factor = 16'd3121;
      5'd22: blend_factor = 16'd2979;
      5'd23: blend_factor = 16'd2849;
      5'd24: blend_factor = 16'd2731;
      5'd25: blend_factor = 16'd2621;
      5'd26: blend_factor = 16'd2521;
      5'd27: blend_factor = 16'd2427;
      5'd28: blend_factor = 16'd2341;
      5'd29: blend_factor = 16'd2260;
      5'd30: blend_factor = 16'd2185;
      default: blend_factor = 16'd0;
    endcase
  endfunction

  // Weighted sum and scale
  logic        blend_valid;
  logic        blend_first;
  logic        blend_from_a;
  logic        blend_from_b;
  logic [24:0] blend_sum;
  logic [4:0]  blend_total;
  logic [19:0] blend_single_z;
  logic [3:0]  blend_single_weight;
  logic [4:0]  total;

  always_comb begin
    total = 5'(weight_a) + 5'(weight_b);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    blend_first <= pair_index == 10'd0;
    blend_from_a <= usable_a;
    blend_from_b <= usable_b;
    blend_sum <= 25'(weight_a * z_a) + 25'(weight_b * z_b);
    blend_total <= total;
    blend_single_z <= usable_a ? z_a : z_b;
    blend_single_weight <= usable_a ? weight_a : weight_b;
  end

  // Blend and pack the fused word
  logic [15:0] blend_scale;
  logic [40:0] scaled;
  logic [19:0] blended;
  logic [19:0] fused_z;
  logic [4:0]  fused_confidence;
  logic [28:0] packed_word;

  always_comb begin
    blend_scale = blend_factor(blend_total);
    scaled = blend_sum * blend_scale;
    blended = (scaled[40:16] > 25'hFFFFF) ? 20'hFFFFF : scaled[35:16];
    if (blend_from_a && blend_from_b) begin
      fused_z = blended;
      fused_confidence = blend_total;
    end else if (blend_from_a || blend_from_b) begin
      fused_z = blend_single_z;
      fused_confidence = 5'(blend_single_weight);
    end else begin
      fused_z = 20'd0;
      fused_confidence = 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= blend_valid;
    end
  end

  always_ff @(posedge clk) begin
    packed_word <= {blend_from_b, blend_from_a, blend_from_a || blend_from_b, blend_first, fused_confidence, fused_z};
  end

  // Widen the confidence to its 8-bit field
  assign word = {packed_word[28:25], 3'd0, packed_word[24:0]};

  assign busy = blend_valid || word_valid;

endmodule
