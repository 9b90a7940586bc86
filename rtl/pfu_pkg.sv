// Profile fusion unit package

package pfu_pkg;

  // Calibration depth
  parameter int Z_ORDER = 1;
  localparam int W = 3 + 2 * ((Z_ORDER > 2) ? Z_ORDER : 2);

  // Profile geometry
  localparam int COLUMNS = 1024;
  localparam int QUEUE_DEPTH = 3;
  localparam int OUTPUT_DEPTH = 16;

  // Data widths
  localparam int X_WIDTH = 21;
  localparam int RECIPROCAL_WIDTH = 11;

  // Reciprocal of a normalized mantissa, floor(65536 / (64 + m))
  function automatic logic [RECIPROCAL_WIDTH-1:0] reciprocal(input logic [5:0] mantissa);
    case (mantissa)
      6'd0: reciprocal = 11'd1024;
      6'd1: reciprocal = 11'd1008;
      6'd2: reciprocal = 11'd992;
      6'd3: reciprocal = 11'd978;
      6'd4: reciprocal = 11'd963;
      6'd5: reciprocal = 11'd949;
      6'd6: reciprocal = 11'd936;
      6'd7: reciprocal = 11'd923;
      6'd8: reciprocal = 11'd910;
      6'd9: reciprocal = 11'd897;
      6'd10: reciprocal = 11'd885;
      6'd11: reciprocal = 11'd873;
      6'd12: reciprocal = 11'd862;
      6'd13: reciprocal = 11'd851;
      6'd14: reciprocal = 11'd840;
      6'd15: reciprocal = 11'd829;
      6'd16: reciprocal = 11'd819;
      6'd17: reciprocal = 11'd809;
      6'd18: reciprocal = 11'd799;
      6'd19: reciprocal = 11'd789;
      6'd20: reciprocal = 11'd780;
      6'd21: reciprocal = 11'd771;
      6'd22: reciprocal = 11'd762;
      6'd23: reciprocal = 11'd753;
      6'd24: reciprocal = 11'd744;
      6'd25: reciprocal = 11'd736;
      6'd26: reciprocal = 11'd728;
      6'd27: reciprocal = 11'd720;
      6'd28: reciprocal = 11'd712;
      6'd29: reciprocal = 11'd704;
      6'd30: reciprocal = 11'd697;
      6'd31: reciprocal = 11'd689;
      6'd32: reciprocal = 11'd682;
      6'd33: reciprocal = 11'd675;
      6'd34: reciprocal = 11'd668;
      6'd35: reciprocal = 11'd661;
      6'd36: reciprocal = 11'd655;
      6'd37: reciprocal = 11'd648;
      6'd38: reciprocal = 11'd642;
      6'd39: reciprocal = 11'd636;
      6'd40: reciprocal = 11'd630;
      6'd41: reciprocal = 11'd624;
      6'd42: reciprocal = 11'd618;
      6'd43: reciprocal = 11'd612;
      6'd44: reciprocal = 11'd606;
      6'd45: reciprocal = 11'd601;
      6'd46: reciprocal = 11'd595;
      6'd47: reciprocal = 11'd590;
      6'd48: reciprocal = 11'd585;
      6'd49: reciprocal = 11'd579;
      6'd50: reciprocal = 11'd574;
      6'd51: reciprocal = 11'd569;
      6'd52: reciprocal = 11'd564;
      6'd53: reciprocal = 11'd560;
      6'd54: reciprocal = 11'd555;
      6'd55: reciprocal = 11'd550;
      6'd56: reciprocal = 11'd546;
      6'd57: reciprocal = 11'd541;
      6'd58: reciprocal = 11'd537;
      6'd59: reciprocal = 11'd532;
      6'd60: reciprocal = 11'd528;
      6'd61: reciprocal = 11'd524;
      6'd62: reciprocal = 11'd520;
      6'd63: reciprocal = 11'd516;
      default: reciprocal = 11'd1024;
    endcase
  endfunction

endpackage
