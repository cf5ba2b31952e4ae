// Phase rotation of the interpolated sample by a 10-bit phase.
module phase_rotator (
  input  wire        clk,
  input  wire        rst,
  input  wire [9:0]  y_i,                   // stage 13
  input  wire [9:0]  y_q,
  input  wire        y_blank,
  input  wire [9:0]  phase,                 // stage 8, 1/1024 turn
  output reg  [10:0] z_i,                   // stage 15, 1/8 of an input step
  output reg  [10:0] z_q,
  output reg         blank
);

  // QUARTER-WAVE TABLE
  // The case items are printed by scripts/sine_table.py.
  function [9:0] sine;
    input [8:0] index;
    begin
      case (index)
        9'd0: sine = 10'd0;
        9'd1: sine = 10'd6;
        9'd2: sine = 10'd13;
        9'd3: sine = 10'd19;
        9'd4: sine = 10'd25;
        9'd5: sine = 10'd31;
        9'd6: sine = 10'd38;
        9'd7: sine = 10'd44;
        9'd8: sine = 10'd50;
        9'd9: sine = 10'd56;
        9'd10: sine = 10'd63;
        9'd11: sine = 10'd69;
        9'd12: sine = 10'd75;
        9'd13: sine = 10'd82;
        9'd14: sine = 10'd88;
        9'd15: sine = 10'd94;
        9'd16: sine = 10'd100;
        9'd17: sine = 10'd107;
        9'd18: sine = 10'd113;
        9'd19: sine = 10'd119;
        9'd20: sine = 10'd125;
        9'd21: sine = 10'd131;
        9'd22: sine = 10'd138;
        9'd23: sine = 10'd144;
        9'd24: sine = 10'd150;
        9'd25: sine = 10'd156;
        9'd26: sine = 10'd163;
        9'd27: sine = 10'd169;
        9'd28: sine = 10'd175;
        9'd29: sine = 10'd181;
        9'd30: sine = 10'd187;
        9'd31: sine = 10'd193;
        9'd32: sine = 10'd200;
        9'd33: sine = 10'd206;
        9'd34: sine = 10'd212;
        9'd35: sine = 10'd218;
        9'd36: sine = 10'd224;
        9'd37: sine = 10'd230;
        9'd38: sine = 10'd236;
        9'd39: sine = 10'd242;
        9'd40: sine = 10'd249;
        9'd41: sine = 10'd255;
        9'd42: sine = 10'd261;
        9'd43: sine = 10'd267;
        9'd44: sine = 10'd273;
        9'd45: sine = 10'd279;
        9'd46: sine = 10'd285;
        9'd47: sine = 10'd291;
        9'd48: sine = 10'd297;
        9'd49: sine = 10'd303;
        9'd50: sine = 10'd309;
        9'd51: sine = 10'd315;
        9'd52: sine = 10'd321;
        9'd53: sine = 10'd327;
        9'd54: sine = 10'd333;
        9'd55: sine = 10'd339;
        9'd56: sine = 10'd345;
        9'd57: sine = 10'd351;
        9'd58: sine = 10'd356;
        9'd59: sine = 10'd362;
        9'd60: sine = 10'd368;
        9'd61: sine = 10'd374;
        9'd62: sine = 10'd380;
        9'd63: sine = 10'd386;
        9'd64: sine = 10'd391;
        9'd65: sine = 10'd397;
        9'd66: sine = 10'd403;
        9'd67: sine = 10'd409;
        9'd68: sine = 10'd415;
        9'd69: sine = 10'd420;
        9'd70: sine = 10'd426;
        9'd71: sine = 10'd432;
        9'd72: sine = 10'd437;
        9'd73: sine = 10'd443;
        9'd74: sine = 10'd449;
        9'd75: sine = 10'd454;
        9'd76: sine = 10'd460;
        9'd77: sine = 10'd466;
        9'd78: sine = 10'd471;
        9'd79: sine = 10'd477;
        9'd80: sine = 10'd482;
        9'd81: sine = 10'd488;
        9'd82: sine = 10'd493;
        9'd83: sine = 10'd499;
        9'd84: sine = 10'd504;
        9'd85: sine = 10'd510;
        9'd86: sine = 10'd515;
        9'd87: sine = 10'd521;
        9'd88: sine = 10'd526;
        9'd89: sine = 10'd531;
        9'd90: sine = 10'd537;
        9'd91: sine = 10'd542;
        9'd92: sine = 10'd547;
        9'd93: sine = 10'd553;
        9'd94: sine = 10'd558;
        9'd95: sine = 10'd563;
        9'd96: sine = 10'd568;
        9'd97: sine = 10'd574;
        9'd98: sine = 10'd579;
        9'd99: sine = 10'd584;
        9'd100: sine = 10'd589;
        9'd101: sine = 10'd594;
        9'd102: sine = 10'd599;
        9'd103: sine = 10'd604;
        9'd104: sine = 10'd609;
        9'd105: sine = 10'd614;
        9'd106: sine = 10'd619;
        9'd107: sine = 10'd624;
        9'd108: sine = 10'd629;
        9'd109: sine = 10'd634;
        9'd110: sine = 10'd639;
        9'd111: sine = 10'd644;
        9'd112: sine = 10'd649;
        9'd113: sine = 10'd654;
        9'd114: sine = 10'd659;
        9'd115: sine = 10'd663;
        9'd116: sine = 10'd668;
        9'd117: sine = 10'd673;
        9'd118: sine = 10'd678;
        9'd119: sine = 10'd682;
        9'd120: sine = 10'd687;
        9'd121: sine = 10'd692;
        9'd122: sine = 10'd696;
        9'd123: sine = 10'd701;
        9'd124: sine = 10'd705;
        9'd125: sine = 10'd710;
        9'd126: sine = 10'd714;
        9'd127: sine = 10'd719;
        9'd128: sine = 10'd723;
        9'd129: sine = 10'd728;
        9'd130: sine = 10'd732;
        9'd131: sine = 10'd737;
        9'd132: sine = 10'd741;
        9'd133: sine = 10'd745;
        9'd134: sine = 10'd750;
        9'd135: sine = 10'd754;
        9'd136: sine = 10'd758;
        9'd137: sine = 10'd762;
        9'd138: sine = 10'd766;
        9'd139: sine = 10'd771;
        9'd140: sine = 10'd775;
        9'd141: sine = 10'd779;
        9'd142: sine = 10'd783;
        9'd143: sine = 10'd787;
        9'd144: sine = 10'd791;
        9'd145: sine = 10'd795;
        9'd146: sine = 10'd799;
        9'd147: sine = 10'd803;
        9'd148: sine = 10'd806;
        9'd149: sine = 10'd810;
        9'd150: sine = 10'd814;
        9'd151: sine = 10'd818;
        9'd152: sine = 10'd822;
        9'd153: sine = 10'd825;
        9'd154: sine = 10'd829;
        9'd155: sine = 10'd833;
        9'd156: sine = 10'd836;
        9'd157: sine = 10'd840;
        9'd158: sine = 10'd844;
        9'd159: sine = 10'd847;
        9'd160: sine = 10'd851;
        9'd161: sine = 10'd854;
        9'd162: sine = 10'd858;
        9'd163: sine = 10'd861;
        9'd164: sine = 10'd864;
        9'd165: sine = 10'd868;
        9'd166: sine = 10'd871;
        9'd167: sine = 10'd874;
        9'd168: sine = 10'd877;
        9'd169: sine = 10'd881;
        9'd170: sine = 10'd884;
        9'd171: sine = 10'd887;
        9'd172: sine = 10'd890;
        9'd173: sine = 10'd893;
        9'd174: sine = 10'd896;
        9'd175: sine = 10'd899;
        9'd176: sine = 10'd902;
        9'd177: sine = 10'd905;
        9'd178: sine = 10'd908;
        9'd179: sine = 10'd911;
        9'd180: sine = 10'd914;
        9'd181: sine = 10'd917;
        9'd182: sine = 10'd919;
        9'd183: sine = 10'd922;
        9'd184: sine = 10'd925;
        9'd185: sine = 10'd927;
        9'd186: sine = 10'd930;
        9'd187: sine = 10'd933;
        9'd188: sine = 10'd935;
        9'd189: sine = 10'd938;
        9'd190: sine = 10'd940;
        9'd191: sine = 10'd943;
        9'd192: sine = 10'd945;
        9'd193: sine = 10'd948;
        9'd194: sine = 10'd950;
        9'd195: sine = 10'd952;
        9'd196: sine = 10'd954;
        9'd197: sine = 10'd957;
        9'd198: sine = 10'd959;
        9'd199: sine = 10'd961;
        9'd200: sine = 10'd963;
        9'd201: sine = 10'd965;
        9'd202: sine = 10'd967;
        9'd203: sine = 10'd969;
        9'd204: sine = 10'd971;
        9'd205: sine = 10'd973;
        9'd206: sine = 10'd975;
        9'd207: sine = 10'd977;
        9'd208: sine = 10'd979;
        9'd209: sine = 10'd981;
        9'd210: sine = 10'd983;
        9'd211: sine = 10'd984;
        9'd212: sine = 10'd986;
        9'd213: sine = 10'd988;
        9'd214: sine = 10'd989;
        9'd215: sine = 10'd991;
        9'd216: sine = 10'd992;
        9'd217: sine = 10'd994;
        9'd218: sine = 10'd995;
        9'd219: sine = 10'd997;
        9'd220: sine = 10'd998;
        9'd221: sine = 10'd999;
        9'd222: sine = 10'd1001;
        9'd223: sine = 10'd1002;
        9'd224: sine = 10'd1003;
        9'd225: sine = 10'd1005;
        9'd226: sine = 10'd1006;
        9'd227: sine = 10'd1007;
        9'd228: sine = 10'd1008;
        9'd229: sine = 10'd1009;
        9'd230: sine = 10'd1010;
        9'd231: sine = 10'd1011;
        9'd232: sine = 10'd1012;
        9'd233: sine = 10'd1013;
        9'd234: sine = 10'd1014;
        9'd235: sine = 10'd1015;
        9'd236: sine = 10'd1015;
        9'd237: sine = 10'd1016;
        9'd238: sine = 10'd1017;
        9'd239: sine = 10'd1017;
        9'd240: sine = 10'd1018;
        9'd241: sine = 10'd1019;
        9'd242: sine = 10'd1019;
        9'd243: sine = 10'd1020;
        9'd244: sine = 10'd1020;
        9'd245: sine = 10'd1021;
        9'd246: sine = 10'd1021;
        9'd247: sine = 10'd1021;
        9'd248: sine = 10'd1022;
        9'd249: sine = 10'd1022;
        9'd250: sine = 10'd1022;
        9'd251: sine = 10'd1023;
        9'd252: sine = 10'd1023;
        9'd253: sine = 10'd1023;
        9'd254: sine = 10'd1023;
        9'd255: sine = 10'd1023;
        9'd256: sine = 10'd1023;
        default: sine = 10'd0;
      endcase
    end
  endfunction

  // PHASE, stages 9 to 11
  reg [9:0] phase_9;
  reg [9:0] phase_10;
  reg [9:0] phase_11;

  always @(posedge clk) begin
    phase_9 <= phase;
    phase_10 <= phase_9;
    phase_11 <= phase_10;
  end

  // TABLE LOOKUP, stage 12
  wire [7:0] remainder = phase_11[7:0];

  reg [9:0] sine_near;                      // T[r]
  reg [9:0] sine_far;                       // T[256 - r]
  reg [1:0] quadrant;

  always @(posedge clk) begin
    sine_near <= sine({1'b0, remainder});
    sine_far <= sine(9'd256 - {1'b0, remainder});
    quadrant <= phase_11[9:8];
  end

  // QUADRANT FOLDING, stage 13
  wire signed [10:0] near = {1'b0, sine_near};
  wire signed [10:0] far = {1'b0, sine_far};

  reg signed [10:0] cosine;
  reg signed [10:0] sine_value;

  always @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        cosine <= far;
        sine_value <= near;
      end
      2'd1: begin
        cosine <= -near;
        sine_value <= far;
      end
      2'd2: begin
        cosine <= -far;
        sine_value <= -near;
      end
      default: begin
        cosine <= near;
        sine_value <= -far;
      end
    endcase
  end

  // PRODUCTS, stage 14
  wire signed [9:0] in_i = y_i;
  wire signed [9:0] in_q = y_q;

  reg signed [20:0] i_cosine;
  reg signed [20:0] q_sine;
  reg signed [20:0] i_sine;
  reg signed [20:0] q_cosine;
  reg               blank_14;

  always @(posedge clk) begin
    if (rst) begin
      blank_14 <= 1'b1;
    end else begin
      blank_14 <= y_blank;
    end
    i_cosine <= in_i * cosine;
    q_sine <= in_q * sine_value;
    i_sine <= in_i * sine_value;
    q_cosine <= in_q * cosine;
  end

  // ROUND AND SATURATE, stage 15
  wire signed [21:0] rotated_i = i_cosine - q_sine + 22'sd256;
  wire signed [21:0] rotated_q = i_sine + q_cosine + 22'sd256;
  wire signed [12:0] scaled_i = rotated_i[21:9];
  wire signed [12:0] scaled_q = rotated_q[21:9];
  wire [10:0] limited_i = (scaled_i > 13'sd1023) ? 11'd1023 : (scaled_i < -13'sd1023) ? 11'h401 : scaled_i[10:0];
  wire [10:0] limited_q = (scaled_q > 13'sd1023) ? 11'd1023 : (scaled_q < -13'sd1023) ? 11'h401 : scaled_q[10:0];

  always @(posedge clk) begin
    if (rst) begin
      blank <= 1'b1;
    end else begin
      blank <= blank_14;
    end
    z_i <= blank_14 ? 11'd0 : limited_i;
    z_q <= blank_14 ? 11'd0 : limited_q;
  end

endmodule
