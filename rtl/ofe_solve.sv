module ofe_solve (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              advance,
  input  logic              in_valid,
  input  ofe_pkg::tag_t     in_tag,
  input  logic [79:0]       in_fields,
  input  logic [23:0]       lambda,
  input  logic signed [9:0] offset_x0,
  input  logic signed [9:0] offset_y0,
  input  logic signed [9:0] offset_x1,
  input  logic signed [9:0] offset_y1,
  output logic              pre_emit,
  output logic              last_emit,
  output logic [31:0]       out_flow,
  output logic              out_last,
  output logic              busy
);

  localparam int STAGES = 16;

  logic gated_clk;

  ofe_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // valid and tag pipeline, index i is stage s(i+1)
  logic [STAGES-1:0] valid_q;
  ofe_pkg::tag_t     tag_q [STAGES];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_q[0] <= in_tag;
    for (int i = 1; i < STAGES; i++) begin
      tag_q[i] <= tag_q[i-1];
    end
  end

  logic signed [13:0] g11;
  logic signed [13:0] g12;
  logic signed [13:0] g22;
  logic signed [15:0] h1;
  logic signed [15:0] h2;

  assign g11 = in_fields[13:0];
  assign g12 = in_fields[27:14];
  assign g22 = in_fields[41:28];
  assign h1 = in_fields[57:42];
  assign h2 = in_fields[73:58];

  // s1, s2: determinant and numerator products
  logic signed [27:0] det_main;
  logic signed [27:0] det_cross;
  logic signed [29:0] nx_main;
  logic signed [29:0] nx_cross;
  logic signed [29:0] ny_main;
  logic signed [29:0] ny_cross;

  ofe_mult #(.A_W(14), .B_W(14)) u_mult_det_main (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (g11),
    .b       (g22),
    .product (det_main)
  );

  ofe_mult #(.A_W(14), .B_W(14)) u_mult_det_cross (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (g12),
    .b       (g12),
    .product (det_cross)
  );

  ofe_mult #(.A_W(16), .B_W(14)) u_mult_nx_main (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (h1),
    .b       (g22),
    .product (nx_main)
  );

  ofe_mult #(.A_W(16), .B_W(14)) u_mult_nx_cross (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (h2),
    .b       (g12),
    .product (nx_cross)
  );

  ofe_mult #(.A_W(16), .B_W(14)) u_mult_ny_main (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (h2),
    .b       (g11),
    .product (ny_main)
  );

  ofe_mult #(.A_W(16), .B_W(14)) u_mult_ny_cross (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (h1),
    .b       (g12),
    .product (ny_cross)
  );

  // s3: determinant and numerators
  logic signed [28:0] det_q;
  logic signed [30:0] nx_q;
  logic signed [30:0] ny_q;

  always_ff @(posedge gated_clk) begin
    det_q <= 29'(det_main) - 29'(det_cross) + 29'(lambda);
    nx_q <= 31'(nx_main) - 31'(nx_cross);
    ny_q <= 31'(ny_main) - 31'(ny_cross);
  end

  // numerators wait for the reciprocal, s4 to s10
  logic signed [30:0] nx_d [7];
  logic signed [30:0] ny_d [7];

  always_ff @(posedge gated_clk) begin
    nx_d[0] <= nx_q;
    ny_d[0] <= ny_q;
    for (int i = 1; i < 7; i++) begin
      nx_d[i] <= nx_d[i-1];
      ny_d[i] <= ny_d[i-1];
    end
  end

  // s4: normalization, leading one of det moved to bit 31
  logic [31:0] stage16;
  logic [31:0] stage8;
  logic [31:0] stage4;
  logic [31:0] stage2;
  logic [31:0] normalized;
  logic [4:0]  leading_zeros;

  assign leading_zeros[4] = (det_q[26:11] == '0);
  assign stage16 = leading_zeros[4] ? {det_q[10:0], 21'b0} : {det_q[26:0], 5'b0};
  assign leading_zeros[3] = (stage16[31:24] == '0);
  assign stage8 = leading_zeros[3] ? {stage16[23:0], 8'b0} : stage16;
  assign leading_zeros[2] = (stage8[31:28] == '0);
  assign stage4 = leading_zeros[2] ? {stage8[27:0], 4'b0} : stage8;
  assign leading_zeros[1] = (stage4[31:30] == '0);
  assign stage2 = leading_zeros[1] ? {stage4[29:0], 2'b0} : stage4;
  assign leading_zeros[0] = ~stage2[31];
  assign normalized = leading_zeros[0] ? {stage2[30:0], 1'b0} : stage2;

  logic [16:0] mantissa_q;
  logic [4:0]  exponent_q;
  logic        positive_q;

  always_ff @(posedge gated_clk) begin
    mantissa_q <= normalized[31:15];
    exponent_q <= 5'd26 - leading_zeros;
    positive_q <= ~det_q[28] & (det_q != '0);
  end

  // s5: reciprocal seed
  logic [9:0] reciprocal_seed;

  always_comb begin
    case (mantissa_q[15:9])
      7'd0: reciprocal_seed = 10'd1020;
      7'd1: reciprocal_seed = 10'd1012;
      7'd2: reciprocal_seed = 10'd1004;
      7'd3: reciprocal_seed = 10'd997;
      7'd4: reciprocal_seed = 10'd989;
      7'd5: reciprocal_seed = 10'd982;
      7'd6: reciprocal_seed = 10'd975;
      7'd7: reciprocal_seed = 10'd967;
      7'd8: reciprocal_seed = 10'd960;
      7'd9: reciprocal_seed = 10'd953;
      7'd10: reciprocal_seed = 10'd946;
      7'd11: reciprocal_seed = 10'd940;
      7'd12: reciprocal_seed = 10'd933;
      7'd13: reciprocal_seed = 10'd926;
      7'd14: reciprocal_seed = 10'd920;
      7'd15: reciprocal_seed = 10'd913;
      7'd16: reciprocal_seed = 10'd907;
      7'd17: reciprocal_seed = 10'd901;
      7'd18: reciprocal_seed = 10'd895;
      7'd19: reciprocal_seed = 10'd889;
      7'd20: reciprocal_seed = 10'd883;
      7'd21: reciprocal_seed = 10'd877;
      7'd22: reciprocal_seed = 10'd871;
      7'd23: reciprocal_seed = 10'd865;
      7'd24: reciprocal_seed = 10'd859;
      7'd25: reciprocal_seed = 10'd854;
      7'd26: reciprocal_seed = 10'd848;
      7'd27: reciprocal_seed = 10'd843;
      7'd28: reciprocal_seed = 10'd838;
      7'd29: reciprocal_seed = 10'd832;
      7'd30: reciprocal_seed = 10'd827;
      7'd31: reciprocal_seed = 10'd822;
      7'd32: reciprocal_seed = 10'd817;
      7'd33: reciprocal_seed = 10'd812;
      7'd34: reciprocal_seed = 10'd807;
      7'd35: reciprocal_seed = 10'd802;
      7'd36: reciprocal_seed = 10'd797;
      7'd37: reciprocal_seed = 10'd792;
      7'd38: reciprocal_seed = 10'd787;
      7'd39: reciprocal_seed = 10'd783;
      7'd40: reciprocal_seed = 10'd778;
      7'd41: reciprocal_seed = 10'd773;
      7'd42: reciprocal_seed = 10'd769;
      7'd43: reciprocal_seed = 10'd764;
      7'd44: reciprocal_seed = 10'd760;
      7'd45: reciprocal_seed = 10'd755;
      7'd46: reciprocal_seed = 10'd751;
      7'd47: reciprocal_seed = 10'd747;
      7'd48: reciprocal_seed = 10'd743;
      7'd49: reciprocal_seed = 10'd738;
      7'd50: reciprocal_seed = 10'd734;
      7'd51: reciprocal_seed = 10'd730;
      7'd52: reciprocal_seed = 10'd726;
      7'd53: reciprocal_seed = 10'd722;
      7'd54: reciprocal_seed = 10'd718;
      7'd55: reciprocal_seed = 10'd714;
      7'd56: reciprocal_seed = 10'd710;
      7'd57: reciprocal_seed = 10'd707;
      7'd58: reciprocal_seed = 10'd703;
      7'd59: reciprocal_seed = 10'd699;
      7'd60: reciprocal_seed = 10'd695;
      7'd61: reciprocal_seed = 10'd692;
      7'd62: reciprocal_seed = 10'd688;
      7'd63: reciprocal_seed = 10'd684;
      7'd64: reciprocal_seed = 10'd681;
      7'd65: reciprocal_seed = 10'd677;
      7'd66: reciprocal_seed = 10'd674;
      7'd67: reciprocal_seed = 10'd670;
      7'd68: reciprocal_seed = 10'd667;
      7'd69: reciprocal_seed = 10'd664;
      7'd70: reciprocal_seed = 10'd660;
      7'd71: reciprocal_seed = 10'd657;
      7'd72: reciprocal_seed = 10'd654;
      7'd73: reciprocal_seed = 10'd650;
      7'd74: reciprocal_seed = 10'd647;
      7'd75: reciprocal_seed = 10'd644;
      7'd76: reciprocal_seed = 10'd641;
      7'd77: reciprocal_seed = 10'd638;
      7'd78: reciprocal_seed = 10'd635;
      7'd79: reciprocal_seed = 10'd632;
      7'd80: reciprocal_seed = 10'd629;
      7'd81: reciprocal_seed = 10'd626;
      7'd82: reciprocal_seed = 10'd623;
      7'd83: reciprocal_seed = 10'd620;
      7'd84: reciprocal_seed = 10'd617;
      7'd85: reciprocal_seed = 10'd614;
      7'd86: reciprocal_seed = 10'd611;
      7'd87: reciprocal_seed = 10'd608;
      7'd88: reciprocal_seed = 10'd605;
      7'd89: reciprocal_seed = 10'd603;
      7'd90: reciprocal_seed = 10'd600;
      7'd91: reciprocal_seed = 10'd597;
      7'd92: reciprocal_seed = 10'd594;
      7'd93: reciprocal_seed = 10'd592;
      7'd94: reciprocal_seed = 10'd589;
      7'd95: reciprocal_seed = 10'd586;
      7'd96: reciprocal_seed = 10'd584;
      7'd97: reciprocal_seed = 10'd581;
      7'd98: reciprocal_seed = 10'd579;
      7'd99: reciprocal_seed = 10'd576;
      7'd100: reciprocal_seed = 10'd574;
      7'd101: reciprocal_seed = 10'd571;
      7'd102: reciprocal_seed = 10'd569;
      7'd103: reciprocal_seed = 10'd566;
      7'd104: reciprocal_seed = 10'd564;
      7'd105: reciprocal_seed = 10'd561;
      7'd106: reciprocal_seed = 10'd559;
      7'd107: reciprocal_seed = 10'd557;
      7'd108: reciprocal_seed = 10'd554;
      7'd109: reciprocal_seed = 10'd552;
      7'd110: reciprocal_seed = 10'd550;
      7'd111: reciprocal_seed = 10'd547;
      7'd112: reciprocal_seed = 10'd545;
      7'd113: reciprocal_seed = 10'd543;
      7'd114: reciprocal_seed = 10'd541;
      7'd115: reciprocal_seed = 10'd538;
      7'd116: reciprocal_seed = 10'd536;
      7'd117: reciprocal_seed = 10'd534;
      7'd118: reciprocal_seed = 10'd532;
      7'd119: reciprocal_seed = 10'd530;
      7'd120: reciprocal_seed = 10'd527;
      7'd121: reciprocal_seed = 10'd525;
      7'd122: reciprocal_seed = 10'd523;
      7'd123: reciprocal_seed = 10'd521;
      7'd124: reciprocal_seed = 10'd519;
      7'd125: reciprocal_seed = 10'd517;
      7'd126: reciprocal_seed = 10'd515;
      7'd127: reciprocal_seed = 10'd513;
      default: reciprocal_seed = 10'd0;
    endcase
  end

  logic [16:0] mantissa_d;
  logic [9:0]  seed_q;

  always_ff @(posedge gated_clk) begin
    mantissa_d <= mantissa_q;
    seed_q <= reciprocal_seed;
  end

  // s6, s7: seed times mantissa
  logic signed [27:0] seed_product;

  ofe_mult #(.A_W(18), .B_W(10), .B_SIGNED(0)) u_mult_seed (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       ({1'b0, mantissa_d}),
    .b       (seed_q),
    .product (seed_product)
  );

  logic [9:0] seed_d [3];

  always_ff @(posedge gated_clk) begin
    seed_d[0] <= seed_q;
    seed_d[1] <= seed_d[0];
    seed_d[2] <= seed_d[1];
  end

  // s8: newton correction
  logic [27:0] correction;
  logic [16:0] correction_q;

  assign correction = 28'h800_0000 - 28'(seed_product);

  always_ff @(posedge gated_clk) begin
    correction_q <= correction[26:10];
  end

  // s9, s10: refined reciprocal
  logic signed [27:0] reciprocal_product;
  logic [16:0]        reciprocal;

  ofe_mult #(.A_W(18), .B_W(10), .B_SIGNED(0)) u_mult_reciprocal (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       ({1'b0, correction_q}),
    .b       (seed_d[2]),
    .product (reciprocal_product)
  );

  assign reciprocal = reciprocal_product[26:10];

  // s11, s12: numerators times the reciprocal, in two halves of the reciprocal
  logic signed [39:0] x_low;
  logic signed [38:0] x_high;
  logic signed [39:0] y_low;
  logic signed [38:0] y_high;

  ofe_mult #(.A_W(31), .B_W(9), .B_SIGNED(0)) u_mult_x_low (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (nx_d[6]),
    .b       (reciprocal[8:0]),
    .product (x_low)
  );

  ofe_mult #(.A_W(31), .B_W(8), .B_SIGNED(0)) u_mult_x_high (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (nx_d[6]),
    .b       (reciprocal[16:9]),
    .product (x_high)
  );

  ofe_mult #(.A_W(31), .B_W(9), .B_SIGNED(0)) u_mult_y_low (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (ny_d[6]),
    .b       (reciprocal[8:0]),
    .product (y_low)
  );

  ofe_mult #(.A_W(31), .B_W(8), .B_SIGNED(0)) u_mult_y_high (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (ny_d[6]),
    .b       (reciprocal[16:9]),
    .product (y_high)
  );

  // s13: quotient products
  logic signed [47:0] x_product;
  logic signed [47:0] y_product;

  always_ff @(posedge gated_clk) begin
    x_product <= (48'(x_high) <<< 9) + 48'(x_low);
    y_product <= (48'(y_high) <<< 9) + 48'(y_low);
  end

  logic [4:0] exponent_d [9];
  logic       positive_d [10];

  always_ff @(posedge gated_clk) begin
    exponent_d[0] <= exponent_q;
    positive_d[0] <= positive_q;
    for (int i = 1; i < 9; i++) begin
      exponent_d[i] <= exponent_d[i-1];
    end
    for (int i = 1; i < 10; i++) begin
      positive_d[i] <= positive_d[i-1];
    end
  end

  // s14: floor shift by 9 + e with a sticky bit below, which rounds exactly like a shift by 10 + e
  logic signed [47:0] x_shifted;
  logic signed [47:0] y_shifted;
  logic [47:0]        sticky_mask;
  logic signed [39:0] x_reduced_q;
  logic signed [39:0] y_reduced_q;

  assign x_shifted = x_product >>> exponent_d[8];
  assign y_shifted = y_product >>> exponent_d[8];
  assign sticky_mask = ~(48'hffff_ffff_fe00 << exponent_d[8]);

  always_ff @(posedge gated_clk) begin
    x_reduced_q <= {x_shifted[47:9], |(x_product & sticky_mask)};
    y_reduced_q <= {y_shifted[47:9], |(y_product & sticky_mask)};
  end

  // s15: relative displacement
  logic signed [15:0] x_quotient;
  logic signed [15:0] y_quotient;
  logic signed [15:0] x_relative_q;
  logic signed [15:0] y_relative_q;

  ofe_round_sat #(.IN_W(40), .OUT_W(16), .SHIFT_W(2)) u_round_x (
    .value  (x_reduced_q),
    .shift  (2'd2),
    .result (x_quotient)
  );

  ofe_round_sat #(.IN_W(40), .OUT_W(16), .SHIFT_W(2)) u_round_y (
    .value  (y_reduced_q),
    .shift  (2'd2),
    .result (y_quotient)
  );

  always_ff @(posedge gated_clk) begin
    x_relative_q <= positive_d[9] ? x_quotient : 16'sd0;
    y_relative_q <= positive_d[9] ? y_quotient : 16'sd0;
  end

  // s16: stripe offset of the pixel's own stripe
  logic signed [9:0]  offset_x;
  logic signed [9:0]  offset_y;
  logic signed [15:0] x_offset_scaled;
  logic signed [15:0] y_offset_scaled;
  logic signed [16:0] x_absolute;
  logic signed [16:0] y_absolute;
  logic signed [15:0] x_result;
  logic signed [15:0] y_result;

  assign offset_x = tag_q[STAGES-2].odd ? offset_x1 : offset_x0;
  assign offset_y = tag_q[STAGES-2].odd ? offset_y1 : offset_y0;
  assign x_offset_scaled = {offset_x, 6'b0};
  assign y_offset_scaled = {offset_y, 6'b0};
  assign x_absolute = 17'(x_relative_q) + 17'(x_offset_scaled);
  assign y_absolute = 17'(y_relative_q) + 17'(y_offset_scaled);

  ofe_round_sat #(.IN_W(17), .OUT_W(16), .SHIFT_W(1)) u_saturate_x (
    .value  (x_absolute),
    .shift  (1'b0),
    .result (x_result)
  );

  ofe_round_sat #(.IN_W(17), .OUT_W(16), .SHIFT_W(1)) u_saturate_y (
    .value  (y_absolute),
    .shift  (1'b0),
    .result (y_result)
  );

  always_ff @(posedge gated_clk) begin
    out_flow <= {y_result, x_result};
  end

  assign pre_emit = valid_q[STAGES-2] & tag_q[STAGES-2].emit;
  assign last_emit = valid_q[STAGES-1] & tag_q[STAGES-1].emit;
  assign out_last = tag_q[STAGES-1].last;
  assign busy = |valid_q;

endmodule
