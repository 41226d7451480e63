// Base-2 exponential of a Q10.8 argument in UQ1.16, three stages
module wkv_exp (
  input  logic               clk,
  input  logic signed [17:0] x,
  output logic        [16:0] y
);

  // Argument times 1.4375
  logic signed [19:0] x_wide;
  logic signed [19:0] scaled;
  logic               nonnegative_1;

  assign x_wide = x;

  always_ff @(posedge clk) begin
    scaled        <= x_wide + (x_wide >>> 1) - (x_wide >>> 4);
    nonnegative_1 <= !x[17];
  end

  // Fraction table, T[f] = round(32768 x 2^(f/256))
  logic [15:0] table_value;

  always_comb begin
    case (scaled[7:0])
      8'd0: table_value = 16'd32768;
      8'd1: table_value = 16'd32857;
      8'd2: table_value = 16'd32946;
      8'd3: table_value = 16'd33035;
      8'd4: table_value = 16'd33125;
      8'd5: table_value = 16'd33215;
      8'd6: table_value = 16'd33305;
      8'd7: table_value = 16'd33395;
      8'd8: table_value = 16'd33486;
      8'd9: table_value = 16'd33576;
      8'd10: table_value = 16'd33667;
      8'd11: table_value = 16'd33759;
      8'd12: table_value = 16'd33850;
      8'd13: table_value = 16'd33942;
      8'd14: table_value = 16'd34034;
      8'd15: table_value = 16'd34126;
      8'd16: table_value = 16'd34219;
      8'd17: table_value = 16'd34312;
      8'd18: table_value = 16'd34405;
      8'd19: table_value = 16'd34498;
      8'd20: table_value = 16'd34591;
      8'd21: table_value = 16'd34685;
      8'd22: table_value = 16'd34779;
      8'd23: table_value = 16'd34874;
      8'd24: table_value = 16'd34968;
      8'd25: table_value = 16'd35063;
      8'd26: table_value = 16'd35158;
      8'd27: table_value = 16'd35253;
      8'd28: table_value = 16'd35349;
      8'd29: table_value = 16'd35445;
      8'd30: table_value = 16'd35541;
      8'd31: table_value = 16'd35637;
      8'd32: table_value = 16'd35734;
      8'd33: table_value = 16'd35831;
      8'd34: table_value = 16'd35928;
      8'd35: table_value = 16'd36025;
      8'd36: table_value = 16'd36123;
      8'd37: table_value = 16'd36221;
      8'd38: table_value = 16'd36319;
      8'd39: table_value = 16'd36417;
      8'd40: table_value = 16'd36516;
      8'd41: table_value = 16'd36615;
      8'd42: table_value = 16'd36715;
      8'd43: table_value = 16'd36814;
      8'd44: table_value = 16'd36914;
      8'd45: table_value = 16'd37014;
      8'd46: table_value = 16'd37114;
      8'd47: table_value = 16'd37215;
      8'd48: table_value = 16'd37316;
      8'd49: table_value = 16'd37417;
      8'd50: table_value = 16'd37518;
      8'd51: table_value = 16'd37620;
      8'd52: table_value = 16'd37722;
      8'd53: table_value = 16'd37824;
      8'd54: table_value = 16'd37927;
      8'd55: table_value = 16'd38030;
      8'd56: table_value = 16'd38133;
      8'd57: table_value = 16'd38236;
      8'd58: table_value = 16'd38340;
      8'd59: table_value = 16'd38444;
      8'd60: table_value = 16'd38548;
      8'd61: table_value = 16'd38653;
      8'd62: table_value = 16'd38757;
      8'd63: table_value = 16'd38863;
      8'd64: table_value = 16'd38968;
      8'd65: table_value = 16'd39074;
      8'd66: table_value = 16'd39180;
      8'd67: table_value = 16'd39286;
      8'd68: table_value = 16'd39392;
      8'd69: table_value = 16'd39499;
      8'd70: table_value = 16'd39606;
      8'd71: table_value = 16'd39714;
      8'd72: table_value = 16'd39821;
      8'd73: table_value = 16'd39929;
      8'd74: table_value = 16'd40037;
      8'd75: table_value = 16'd40146;
      8'd76: table_value = 16'd40255;
      8'd77: table_value = 16'd40364;
      8'd78: table_value = 16'd40473;
      8'd79: table_value = 16'd40583;
      8'd80: table_value = 16'd40693;
      8'd81: table_value = 16'd40804;
      8'd82: table_value = 16'd40914;
      8'd83: table_value = 16'd41025;
      8'd84: table_value = 16'd41136;
      8'd85: table_value = 16'd41248;
      8'd86: table_value = 16'd41360;
      8'd87: table_value = 16'd41472;
      8'd88: table_value = 16'd41584;
      8'd89: table_value = 16'd41697;
      8'd90: table_value = 16'd41810;
      8'd91: table_value = 16'd41923;
      8'd92: table_value = 16'd42037;
      8'd93: table_value = 16'd42151;
      8'd94: table_value = 16'd42265;
      8'd95: table_value = 16'd42380;
      8'd96: table_value = 16'd42495;
      8'd97: table_value = 16'd42610;
      8'd98: table_value = 16'd42726;
      8'd99: table_value = 16'd42841;
      8'd100: table_value = 16'd42958;
      8'd101: table_value = 16'd43074;
      8'd102: table_value = 16'd43191;
      8'd103: table_value = 16'd43308;
      8'd104: table_value = 16'd43425;
      8'd105: table_value = 16'd43543;
      8'd106: table_value = 16'd43661;
      8'd107: table_value = 16'd43780;
      8'd108: table_value = 16'd43898;
      8'd109: table_value = 16'd44017;
      8'd110: table_value = 16'd44137;
      8'd111: table_value = 16'd44256;
      8'd112: table_value = 16'd44376;
      8'd113: table_value = 16'd44497;
      8'd114: table_value = 16'd44617;
      8'd115: table_value = 16'd44738;
      8'd116: table_value = 16'd44859;
      8'd117: table_value = 16'd44981;
      8'd118: table_value = 16'd45103;
      8'd119: table_value = 16'd45225;
      8'd120: table_value = 16'd45348;
      8'd121: table_value = 16'd45471;
      8'd122: table_value = 16'd45594;
      8'd123: table_value = 16'd45718;
      8'd124: table_value = 16'd45842;
      8'd125: table_value = 16'd45966;
      8'd126: table_value = 16'd46091;
      8'd127: table_value = 16'd46216;
      8'd128: table_value = 16'd46341;
      8'd129: table_value = 16'd46467;
      8'd130: table_value = 16'd46593;
      8'd131: table_value = 16'd46719;
      8'd132: table_value = 16'd46846;
      8'd133: table_value = 16'd46973;
      8'd134: table_value = 16'd47100;
      8'd135: table_value = 16'd47228;
      8'd136: table_value = 16'd47356;
      8'd137: table_value = 16'd47484;
      8'd138: table_value = 16'd47613;
      8'd139: table_value = 16'd47742;
      8'd140: table_value = 16'd47871;
      8'd141: table_value = 16'd48001;
      8'd142: table_value = 16'd48131;
      8'd143: table_value = 16'd48262;
      8'd144: table_value = 16'd48393;
      8'd145: table_value = 16'd48524;
      8'd146: table_value = 16'd48655;
      8'd147: table_value = 16'd48787;
      8'd148: table_value = 16'd48920;
      8'd149: table_value = 16'd49052;
      8'd150: table_value = 16'd49185;
      8'd151: table_value = 16'd49319;
      8'd152: table_value = 16'd49452;
      8'd153: table_value = 16'd49586;
      8'd154: table_value = 16'd49721;
      8'd155: table_value = 16'd49856;
      8'd156: table_value = 16'd49991;
      8'd157: table_value = 16'd50126;
      8'd158: table_value = 16'd50262;
      8'd159: table_value = 16'd50399;
      8'd160: table_value = 16'd50535;
      8'd161: table_value = 16'd50672;
      8'd162: table_value = 16'd50810;
      8'd163: table_value = 16'd50947;
      8'd164: table_value = 16'd51085;
      8'd165: table_value = 16'd51224;
      8'd166: table_value = 16'd51363;
      8'd167: table_value = 16'd51502;
      8'd168: table_value = 16'd51642;
      8'd169: table_value = 16'd51782;
      8'd170: table_value = 16'd51922;
      8'd171: table_value = 16'd52063;
      8'd172: table_value = 16'd52204;
      8'd173: table_value = 16'd52346;
      8'd174: table_value = 16'd52488;
      8'd175: table_value = 16'd52630;
      8'd176: table_value = 16'd52773;
      8'd177: table_value = 16'd52916;
      8'd178: table_value = 16'd53059;
      8'd179: table_value = 16'd53203;
      8'd180: table_value = 16'd53347;
      8'd181: table_value = 16'd53492;
      8'd182: table_value = 16'd53637;
      8'd183: table_value = 16'd53782;
      8'd184: table_value = 16'd53928;
      8'd185: table_value = 16'd54074;
      8'd186: table_value = 16'd54221;
      8'd187: table_value = 16'd54368;
      8'd188: table_value = 16'd54515;
      8'd189: table_value = 16'd54663;
      8'd190: table_value = 16'd54811;
      8'd191: table_value = 16'd54960;
      8'd192: table_value = 16'd55109;
      8'd193: table_value = 16'd55258;
      8'd194: table_value = 16'd55408;
      8'd195: table_value = 16'd55558;
      8'd196: table_value = 16'd55709;
      8'd197: table_value = 16'd55860;
      8'd198: table_value = 16'd56012;
      8'd199: table_value = 16'd56163;
      8'd200: table_value = 16'd56316;
      8'd201: table_value = 16'd56468;
      8'd202: table_value = 16'd56622;
      8'd203: table_value = 16'd56775;
      8'd204: table_value = 16'd56929;
      8'd205: table_value = 16'd57083;
      8'd206: table_value = 16'd57238;
      8'd207: table_value = 16'd57393;
      8'd208: table_value = 16'd57549;
      8'd209: table_value = 16'd57705;
      8'd210: table_value = 16'd57861;
      8'd211: table_value = 16'd58018;
      8'd212: table_value = 16'd58176;
      8'd213: table_value = 16'd58333;
      8'd214: table_value = 16'd58491;
      8'd215: table_value = 16'd58650;
      8'd216: table_value = 16'd58809;
      8'd217: table_value = 16'd58968;
      8'd218: table_value = 16'd59128;
      8'd219: table_value = 16'd59289;
      8'd220: table_value = 16'd59449;
      8'd221: table_value = 16'd59611;
      8'd222: table_value = 16'd59772;
      8'd223: table_value = 16'd59934;
      8'd224: table_value = 16'd60097;
      8'd225: table_value = 16'd60260;
      8'd226: table_value = 16'd60423;
      8'd227: table_value = 16'd60587;
      8'd228: table_value = 16'd60751;
      8'd229: table_value = 16'd60916;
      8'd230: table_value = 16'd61081;
      8'd231: table_value = 16'd61247;
      8'd232: table_value = 16'd61413;
      8'd233: table_value = 16'd61579;
      8'd234: table_value = 16'd61746;
      8'd235: table_value = 16'd61914;
      8'd236: table_value = 16'd62081;
      8'd237: table_value = 16'd62250;
      8'd238: table_value = 16'd62419;
      8'd239: table_value = 16'd62588;
      8'd240: table_value = 16'd62757;
      8'd241: table_value = 16'd62928;
      8'd242: table_value = 16'd63098;
      8'd243: table_value = 16'd63269;
      8'd244: table_value = 16'd63441;
      8'd245: table_value = 16'd63613;
      8'd246: table_value = 16'd63785;
      8'd247: table_value = 16'd63958;
      8'd248: table_value = 16'd64132;
      8'd249: table_value = 16'd64306;
      8'd250: table_value = 16'd64480;
      8'd251: table_value = 16'd64655;
      8'd252: table_value = 16'd64830;
      8'd253: table_value = 16'd65006;
      8'd254: table_value = 16'd65182;
      8'd255: table_value = 16'd65359;
    endcase
  end

  // Integer part as a right shift
  logic signed [11:0] whole;
  logic        [11:0] shift_full;
  logic        [15:0] mantissa;
  logic        [4:0]  shift;
  logic               underflow;
  logic               nonnegative_2;

  assign whole      = scaled[19:8];
  assign shift_full = -whole;

  always_ff @(posedge clk) begin
    mantissa      <= table_value;
    shift         <= shift_full[4:0];
    underflow     <= whole < -12'sd16;
    nonnegative_2 <= nonnegative_1;
  end

  // Result
  always_ff @(posedge clk) begin
    if (nonnegative_2) begin
      y <= 17'd65536;
    end else if (underflow) begin
      y <= 17'd0;
    end else begin
      y <= {mantissa, 1'b0} >> shift;
    end
  end

endmodule
