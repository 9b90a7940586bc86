// Confidence-weighted fusion

module fusion (
  input  logic        clk,
  input  logic        rst,

  input  logic        pair_valid,
  input  logic [9:0]  pair_index,
  input  logic [24:0] weighted_sum,
  input  logic [4:0]  weight_total,
  input  logic        usable_a,
  input  logic        usable_b,

  output logic        word_valid,
  output logic [31:0] word,
  output logic        busy
);

  // Reciprocals of the weight total
  // The weighted sum is below s * 2**20 and is divided by s in two digits.
  // The upper digit may come out one short, and the remainder then holds up
  // to 2s - 1, which the lower digit takes whole. With b = floor(log2(s)),
  // the upper reciprocal is floor(2**(13 + b) / s), the lower one
  // ceil(2**(15 + b) / s), and both are normalized by a shift of 4 - b.
  // Where s is a power of two the shift is 5 - b and both fractions are 0.
  function automatic logic [2:0] blend_shift(input logic [4:0] total);
    case (total)
      5'd17, 5'd18, 5'd19, 5'd20, 5'd21, 5'd22, 5'd23, 5'd24, 5'd25, 5'd26, 5'd27, 5'd28, 5'd29, 5'd30: blend_shift = 3'd0;
      5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14, 5'd15, 5'd16: blend_shift = 3'd1;
      5'd5, 5'd6, 5'd7, 5'd8: blend_shift = 3'd2;
      5'd3, 5'd4: blend_shift = 3'd3;
      5'd2: blend_shift = 3'd4;
      5'd1: blend_shift = 3'd5;
      default: blend_shift = 3'd0;
    endcase
  endfunction

  function automatic logic [11:0] upper_fraction(input logic [4:0] total);
    case (total)
      5'd3: upper_fraction = 12'd1365;
      5'd5: upper_fraction = 12'd2457;
      5'd6: upper_fraction = 12'd1365;
      5'd7: upper_fraction = 12'd585;
      5'd9: upper_fraction = 12'd3185;
      5'd10: upper_fraction = 12'd2457;
      5'd11: upper_fraction = 12'd1861;
      5'd12: upper_fraction = 12'd1365;
      5'd13: upper_fraction = 12'd945;
      5'd14: upper_fraction = 12'd585;
      5'd15: upper_fraction = 12'd273;
      5'd17: upper_fraction = 12'd3614;
      5'd18: upper_fraction = 12'd3185;
      5'd19: upper_fraction = 12'd2802;
      5'd20: upper_fraction = 12'd2457;
      5'd21: upper_fraction = 12'd2145;
      5'd22: upper_fraction = 12'd1861;
      5'd23: upper_fraction = 12'd1602;
      5'd24: upper_fraction = 12'd1365;
      5'd25: upper_fraction = 12'd1146;
      5'd26: upper_fraction = 12'd945;
      5'd27: upper_fraction = 12'd758;
      5'd28: upper_fraction = 12'd585;
      5'd29: upper_fraction = 12'd423;
      5'd30: upper_fraction = 12'd273;
      default: upper_fraction = 12'd0;
    endcase
  endfunction

  function automatic logic [13:0] lower_fraction(input logic [4:0] total);
    case (total)
      5'd3: lower_fraction = 14'd5462;
      5'd5: lower_fraction = 14'd9831;
      5'd6: lower_fraction = 14'd5462;
      5'd7: lower_fraction = 14'd2341;
      5'd9: lower_fraction = 14'd12744;
      5'd10: lower_fraction = 14'd9831;
      5'd11: lower_fraction = 14'd7448;
      5'd12: lower_fraction = 14'd5462;
      5'd13: lower_fraction = 14'd3781;
      5'd14: lower_fraction = 14'd2341;
      5'd15: lower_fraction = 14'd1093;
      5'd17: lower_fraction = 14'd14457;
      5'd18: lower_fraction = 14'd12744;
      5'd19: lower_fraction = 14'd11211;
      5'd20: lower_fraction = 14'd9831;
      5'd21: lower_fraction = 14'd8583;
      5'd22: lower_fraction = 14'd7448;
      5'd23: lower_fraction = 14'd6412;
      5'd24: lower_fraction = 14'd5462;
      5'd25: lower_fraction = 14'd4588;
      5'd26: lower_fraction = 14'd3781;
      5'd27: lower_fraction = 14'd3035;
      5'd28: lower_fraction = 14'd2341;
      5'd29: lower_fraction = 14'd1695;
      5'd30: lower_fraction = 14'd1093;
      default: lower_fraction = 14'd0;
    endcase
  endfunction

  // Upper quotient digit
  // A lone usable point comes through the divide unchanged, and a pair with
  // neither point usable gives 0, because an unusable point has weight 0.
  logic [16:0] upper_shifted;
  logic [29:0] upper_product;

  always_comb begin
    upper_shifted = weighted_sum[24:8] << blend_shift(weight_total);
    upper_product = upper_shifted * {1'b1, upper_fraction(weight_total)};
  end

  logic        blend_valid;
  logic        blend_first;
  logic        blend_from_a;
  logic        blend_from_b;
  logic [4:0]  blend_total;
  logic [11:0] blend_upper;
  logic [13:0] blend_low;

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
    blend_total <= weight_total;
    blend_upper <= upper_product[28:17];
    blend_low <= weighted_sum[13:0];
  end

  // Remainder, lower quotient digit and the fused word
  // The remainder is below 64, so its low six bits are enough.
  logic [5:0]  remainder;
  logic [13:0] lower_shifted;
  logic [28:0] lower_product;
  logic [8:0]  lower_quotient;
  logic [19:0] fused_z;
  logic [28:0] packed_word;

  always_comb begin
    remainder = blend_low[13:8] - 6'(blend_upper[5:0] * blend_total);
    lower_shifted = {remainder, blend_low[7:0]} << blend_shift(blend_total);
    lower_product = lower_shifted * {1'b1, lower_fraction(blend_total)};
    lower_quotient = lower_product[27:19];
    fused_z = {blend_upper + 12'(lower_quotient[8]), lower_quotient[7:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= blend_valid;
    end
  end

  always_ff @(posedge clk) begin
    packed_word <= {blend_from_b, blend_from_a, blend_from_a || blend_from_b, blend_first, blend_total, fused_z};
  end

  // Widen the confidence to its 8-bit field
  assign word = {packed_word[28:25], 3'd0, packed_word[24:0]};

  assign busy = blend_valid || word_valid;

endmodule
