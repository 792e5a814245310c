// =============================================================================
// lane_sincos.sv : quarter-wave sine table and quadrant fold
// =============================================================================
module lane_sincos (
  input  wire               lane_clk,

  // L0 input, phase bits 31:22 of the update entering the loop
  input  wire [9:0]         angle,

  // L1 output
  output reg  signed [13:0] sin_value,
  output reg  signed [13:0] cos_value
);

  // Table values are round(8191 x sin(pi x j / 512)), j = 0 to 256, generated
  // by scripts/gen_sine_table.py. A 9-bit index keeps S[256] for the cosine of k = 0.
  function automatic [12:0] sine_value (input [8:0] index);
    case (index)
      9'd0   : sine_value = 13'd0;
      9'd1   : sine_value = 13'd50;
      9'd2   : sine_value = 13'd101;
      9'd3   : sine_value = 13'd151;
      9'd4   : sine_value = 13'd201;
      9'd5   : sine_value = 13'd251;
      9'd6   : sine_value = 13'd301;
      9'd7   : sine_value = 13'd352;
      9'd8   : sine_value = 13'd402;
      9'd9   : sine_value = 13'd452;
      9'd10  : sine_value = 13'd502;
      9'd11  : sine_value = 13'd552;
      9'd12  : sine_value = 13'd603;
      9'd13  : sine_value = 13'd653;
      9'd14  : sine_value = 13'd703;
      9'd15  : sine_value = 13'd753;
      9'd16  : sine_value = 13'd803;
      9'd17  : sine_value = 13'd853;
      9'd18  : sine_value = 13'd903;
      9'd19  : sine_value = 13'd953;
      9'd20  : sine_value = 13'd1003;
      9'd21  : sine_value = 13'd1053;
      9'd22  : sine_value = 13'd1102;
      9'd23  : sine_value = 13'd1152;
      9'd24  : sine_value = 13'd1202;
      9'd25  : sine_value = 13'd1252;
      9'd26  : sine_value = 13'd1301;
      9'd27  : sine_value = 13'd1351;
      9'd28  : sine_value = 13'd1400;
      9'd29  : sine_value = 13'd1450;
      9'd30  : sine_value = 13'd1499;
      9'd31  : sine_value = 13'd1549;
      9'd32  : sine_value = 13'd1598;
      9'd33  : sine_value = 13'd1647;
      9'd34  : sine_value = 13'd1696;
      9'd35  : sine_value = 13'd1746;
      9'd36  : sine_value = 13'd1795;
      9'd37  : sine_value = 13'd1844;
      9'd38  : sine_value = 13'd1893;
      9'd39  : sine_value = 13'd1941;
      9'd40  : sine_value = 13'd1990;
      9'd41  : sine_value = 13'd2039;
      9'd42  : sine_value = 13'd2088;
      9'd43  : sine_value = 13'd2136;
      9'd44  : sine_value = 13'd2185;
      9'd45  : sine_value = 13'd2233;
      9'd46  : sine_value = 13'd2281;
      9'd47  : sine_value = 13'd2330;
      9'd48  : sine_value = 13'd2378;
      9'd49  : sine_value = 13'd2426;
      9'd50  : sine_value = 13'd2474;
      9'd51  : sine_value = 13'd2522;
      9'd52  : sine_value = 13'd2569;
      9'd53  : sine_value = 13'd2617;
      9'd54  : sine_value = 13'd2665;
      9'd55  : sine_value = 13'd2712;
      9'd56  : sine_value = 13'd2759;
      9'd57  : sine_value = 13'd2807;
      9'd58  : sine_value = 13'd2854;
      9'd59  : sine_value = 13'd2901;
      9'd60  : sine_value = 13'd2948;
      9'd61  : sine_value = 13'd2995;
      9'd62  : sine_value = 13'd3041;
      9'd63  : sine_value = 13'd3088;
      9'd64  : sine_value = 13'd3135;
      9'd65  : sine_value = 13'd3181;
      9'd66  : sine_value = 13'd3227;
      9'd67  : sine_value = 13'd3273;
      9'd68  : sine_value = 13'd3319;
      9'd69  : sine_value = 13'd3365;
      9'd70  : sine_value = 13'd3411;
      9'd71  : sine_value = 13'd3457;
      9'd72  : sine_value = 13'd3502;
      9'd73  : sine_value = 13'd3547;
      9'd74  : sine_value = 13'd3593;
      9'd75  : sine_value = 13'd3638;
      9'd76  : sine_value = 13'd3683;
      9'd77  : sine_value = 13'd3728;
      9'd78  : sine_value = 13'd3772;
      9'd79  : sine_value = 13'd3817;
      9'd80  : sine_value = 13'd3861;
      9'd81  : sine_value = 13'd3905;
      9'd82  : sine_value = 13'd3950;
      9'd83  : sine_value = 13'd3994;
      9'd84  : sine_value = 13'd4037;
      9'd85  : sine_value = 13'd4081;
      9'd86  : sine_value = 13'd4124;
      9'd87  : sine_value = 13'd4168;
      9'd88  : sine_value = 13'd4211;
      9'd89  : sine_value = 13'd4254;
      9'd90  : sine_value = 13'd4297;
      9'd91  : sine_value = 13'd4340;
      9'd92  : sine_value = 13'd4382;
      9'd93  : sine_value = 13'd4425;
      9'd94  : sine_value = 13'd4467;
      9'd95  : sine_value = 13'd4509;
      9'd96  : sine_value = 13'd4551;
      9'd97  : sine_value = 13'd4592;
      9'd98  : sine_value = 13'd4634;
      9'd99  : sine_value = 13'd4675;
      9'd100 : sine_value = 13'd4716;
      9'd101 : sine_value = 13'd4757;
      9'd102 : sine_value = 13'd4798;
      9'd103 : sine_value = 13'd4839;
      9'd104 : sine_value = 13'd4879;
      9'd105 : sine_value = 13'd4920;
      9'd106 : sine_value = 13'd4960;
      9'd107 : sine_value = 13'd5000;
      9'd108 : sine_value = 13'd5039;
      9'd109 : sine_value = 13'd5079;
      9'd110 : sine_value = 13'd5118;
      9'd111 : sine_value = 13'd5157;
      9'd112 : sine_value = 13'd5196;
      9'd113 : sine_value = 13'd5235;
      9'd114 : sine_value = 13'd5274;
      9'd115 : sine_value = 13'd5312;
      9'd116 : sine_value = 13'd5350;
      9'd117 : sine_value = 13'd5388;
      9'd118 : sine_value = 13'd5426;
      9'd119 : sine_value = 13'd5463;
      9'd120 : sine_value = 13'd5501;
      9'd121 : sine_value = 13'd5538;
      9'd122 : sine_value = 13'd5575;
      9'd123 : sine_value = 13'd5612;
      9'd124 : sine_value = 13'd5648;
      9'd125 : sine_value = 13'd5684;
      9'd126 : sine_value = 13'd5720;
      9'd127 : sine_value = 13'd5756;
      9'd128 : sine_value = 13'd5792;
      9'd129 : sine_value = 13'd5827;
      9'd130 : sine_value = 13'd5863;
      9'd131 : sine_value = 13'd5898;
      9'd132 : sine_value = 13'd5932;
      9'd133 : sine_value = 13'd5967;
      9'd134 : sine_value = 13'd6001;
      9'd135 : sine_value = 13'd6035;
      9'd136 : sine_value = 13'd6069;
      9'd137 : sine_value = 13'd6103;
      9'd138 : sine_value = 13'd6136;
      9'd139 : sine_value = 13'd6169;
      9'd140 : sine_value = 13'd6202;
      9'd141 : sine_value = 13'd6235;
      9'd142 : sine_value = 13'd6267;
      9'd143 : sine_value = 13'd6300;
      9'd144 : sine_value = 13'd6332;
      9'd145 : sine_value = 13'd6363;
      9'd146 : sine_value = 13'd6395;
      9'd147 : sine_value = 13'd6426;
      9'd148 : sine_value = 13'd6457;
      9'd149 : sine_value = 13'd6488;
      9'd150 : sine_value = 13'd6519;
      9'd151 : sine_value = 13'd6549;
      9'd152 : sine_value = 13'd6579;
      9'd153 : sine_value = 13'd6609;
      9'd154 : sine_value = 13'd6638;
      9'd155 : sine_value = 13'd6668;
      9'd156 : sine_value = 13'd6697;
      9'd157 : sine_value = 13'd6726;
      9'd158 : sine_value = 13'd6754;
      9'd159 : sine_value = 13'd6783;
      9'd160 : sine_value = 13'd6811;
      9'd161 : sine_value = 13'd6838;
      9'd162 : sine_value = 13'd6866;
      9'd163 : sine_value = 13'd6893;
      9'd164 : sine_value = 13'd6920;
      9'd165 : sine_value = 13'd6947;
      9'd166 : sine_value = 13'd6973;
      9'd167 : sine_value = 13'd7000;
      9'd168 : sine_value = 13'd7026;
      9'd169 : sine_value = 13'd7051;
      9'd170 : sine_value = 13'd7077;
      9'd171 : sine_value = 13'd7102;
      9'd172 : sine_value = 13'd7127;
      9'd173 : sine_value = 13'd7152;
      9'd174 : sine_value = 13'd7176;
      9'd175 : sine_value = 13'd7200;
      9'd176 : sine_value = 13'd7224;
      9'd177 : sine_value = 13'd7247;
      9'd178 : sine_value = 13'd7271;
      9'd179 : sine_value = 13'd7294;
      9'd180 : sine_value = 13'd7316;
      9'd181 : sine_value = 13'd7339;
      9'd182 : sine_value = 13'd7361;
      9'd183 : sine_value = 13'd7383;
      9'd184 : sine_value = 13'd7405;
      9'd185 : sine_value = 13'd7426;
      9'd186 : sine_value = 13'd7447;
      9'd187 : sine_value = 13'd7468;
      9'd188 : sine_value = 13'd7488;
      9'd189 : sine_value = 13'd7509;
      9'd190 : sine_value = 13'd7528;
      9'd191 : sine_value = 13'd7548;
      9'd192 : sine_value = 13'd7567;
      9'd193 : sine_value = 13'd7587;
      9'd194 : sine_value = 13'd7605;
      9'd195 : sine_value = 13'd7624;
      9'd196 : sine_value = 13'd7642;
      9'd197 : sine_value = 13'd7660;
      9'd198 : sine_value = 13'd7678;
      9'd199 : sine_value = 13'd7695;
      9'd200 : sine_value = 13'd7712;
      9'd201 : sine_value = 13'd7729;
      9'd202 : sine_value = 13'd7745;
      9'd203 : sine_value = 13'd7762;
      9'd204 : sine_value = 13'd7778;
      9'd205 : sine_value = 13'd7793;
      9'd206 : sine_value = 13'd7809;
      9'd207 : sine_value = 13'd7824;
      9'd208 : sine_value = 13'd7838;
      9'd209 : sine_value = 13'd7853;
      9'd210 : sine_value = 13'd7867;
      9'd211 : sine_value = 13'd7881;
      9'd212 : sine_value = 13'd7894;
      9'd213 : sine_value = 13'd7908;
      9'd214 : sine_value = 13'd7921;
      9'd215 : sine_value = 13'd7933;
      9'd216 : sine_value = 13'd7946;
      9'd217 : sine_value = 13'd7958;
      9'd218 : sine_value = 13'd7969;
      9'd219 : sine_value = 13'd7981;
      9'd220 : sine_value = 13'd7992;
      9'd221 : sine_value = 13'd8003;
      9'd222 : sine_value = 13'd8013;
      9'd223 : sine_value = 13'd8024;
      9'd224 : sine_value = 13'd8034;
      9'd225 : sine_value = 13'd8043;
      9'd226 : sine_value = 13'd8053;
      9'd227 : sine_value = 13'd8062;
      9'd228 : sine_value = 13'd8070;
      9'd229 : sine_value = 13'd8079;
      9'd230 : sine_value = 13'd8087;
      9'd231 : sine_value = 13'd8095;
      9'd232 : sine_value = 13'd8102;
      9'd233 : sine_value = 13'd8110;
      9'd234 : sine_value = 13'd8116;
      9'd235 : sine_value = 13'd8123;
      9'd236 : sine_value = 13'd8129;
      9'd237 : sine_value = 13'd8135;
      9'd238 : sine_value = 13'd8141;
      9'd239 : sine_value = 13'd8146;
      9'd240 : sine_value = 13'd8152;
      9'd241 : sine_value = 13'd8156;
      9'd242 : sine_value = 13'd8161;
      9'd243 : sine_value = 13'd8165;
      9'd244 : sine_value = 13'd8169;
      9'd245 : sine_value = 13'd8172;
      9'd246 : sine_value = 13'd8176;
      9'd247 : sine_value = 13'd8179;
      9'd248 : sine_value = 13'd8181;
      9'd249 : sine_value = 13'd8183;
      9'd250 : sine_value = 13'd8185;
      9'd251 : sine_value = 13'd8187;
      9'd252 : sine_value = 13'd8189;
      9'd253 : sine_value = 13'd8190;
      9'd254 : sine_value = 13'd8190;
      9'd255 : sine_value = 13'd8191;
      9'd256 : sine_value = 13'd8191;
      default : sine_value = 13'd0;
    endcase
  endfunction

  reg  [1:0]         quadrant;
  reg  [7:0]         offset;
  wire [8:0]         cos_index;
  wire signed [13:0] s_k;
  wire signed [13:0] s_rest;

  // L0 table address and quadrant
  always_ff @(posedge lane_clk) begin
    quadrant <= angle[9:8];
    offset   <= angle[7:0];
  end

  // L1 table read and fold
  assign cos_index = 9'd256 - {1'b0, offset};
  assign s_k       = {1'b0, sine_value({1'b0, offset})};
  assign s_rest    = {1'b0, sine_value(cos_index)};

  always_ff @(posedge lane_clk) begin
    case (quadrant)
      2'd0 : begin
        sin_value <= s_k;
        cos_value <= s_rest;
      end
      2'd1 : begin
        sin_value <= s_rest;
        cos_value <= -s_k;
      end
      2'd2 : begin
        sin_value <= -s_k;
        cos_value <= -s_rest;
      end
      default : begin
        sin_value <= -s_rest;
        cos_value <= s_k;
      end
    endcase
  end

endmodule
