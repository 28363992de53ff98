module ofe_polyexp (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          advance,
  input  logic          in_valid,
  input  ofe_pkg::tag_t in_tag,
  input  logic [39:0]   in_luma,
  output logic          pre_emit,
  output logic          last_emit,
  output logic [59:0]   out_coeffs,
  output logic          out_last,
  output logic          busy
);

  localparam int STAGES = 4;

  logic gated_clk;

  ofe_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // valid and tag pipeline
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

  // p1: vertical sums
  logic signed [9:0] luma [5];

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      luma[t] = {2'b00, in_luma[8*t +: 8]};
    end
  end

  // the third sum is kept as v2 - v0, which feeds both quadratic terms directly
  logic signed [12:0] v0_q;
  logic signed [11:0] v1_q;
  logic signed [11:0] v2_minus_v0_q;

  always_ff @(posedge gated_clk) begin
    v0_q <= 13'(luma[0]) + (13'(luma[1]) <<< 2) + (13'(luma[2]) <<< 2) + (13'(luma[2]) <<< 1) + (13'(luma[3]) <<< 2) + 13'(luma[4]);
    v1_q <= (12'(luma[3]) <<< 2) + (12'(luma[4]) <<< 1) - (12'(luma[1]) <<< 2) - (12'(luma[0]) <<< 1);
    v2_minus_v0_q <= 12'(luma[0]) + (12'(luma[0]) <<< 1) + 12'(luma[4]) + (12'(luma[4]) <<< 1) - (12'(luma[2]) <<< 2) - (12'(luma[2]) <<< 1);
  end

  // horizontal window, shifts once per valid entry
  logic               gated_clk_window;
  logic signed [12:0] window_v0 [4];
  logic signed [11:0] window_v1 [4];
  logic signed [11:0] window_v2_minus_v0 [4];

  ofe_clock_gate u_gate_window (
    .clk         (clk),
    .enable      ((advance & valid_q[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_window)
  );

  always_ff @(posedge gated_clk_window) begin
    window_v0[0] <= v0_q;
    window_v1[0] <= v1_q;
    window_v2_minus_v0[0] <= v2_minus_v0_q;
    for (int i = 1; i < 4; i++) begin
      window_v0[i] <= window_v0[i-1];
      window_v1[i] <= window_v1[i-1];
      window_v2_minus_v0[i] <= window_v2_minus_v0[i-1];
    end
  end

  // p2: horizontal sums over columns x-2 (index 0) to x+2 (index 4)
  logic signed [12:0] v0 [5];
  logic signed [11:0] v1 [5];
  logic signed [11:0] u [5];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      v0[t] = window_v0[3-t];
      v1[t] = window_v1[3-t];
      u[t] = window_v2_minus_v0[3-t];
    end
    v0[4] = v0_q;
    v1[4] = v1_q;
    u[4] = v2_minus_v0_q;
  end

  logic signed [15:0] q10_q;
  logic signed [15:0] q01_q;
  logic signed [15:0] q11_q;
  logic signed [15:0] xx_q;
  logic signed [15:0] yy_q;

  always_ff @(posedge gated_clk) begin
    q10_q <= (16'(v0[3]) <<< 2) + (16'(v0[4]) <<< 1) - (16'(v0[1]) <<< 2) - (16'(v0[0]) <<< 1);
    q01_q <= 16'(v1[0]) + (16'(v1[1]) <<< 2) + (16'(v1[2]) <<< 2) + (16'(v1[2]) <<< 1) + (16'(v1[3]) <<< 2) + 16'(v1[4]);
    q11_q <= (16'(v1[3]) <<< 2) + (16'(v1[4]) <<< 1) - (16'(v1[1]) <<< 2) - (16'(v1[0]) <<< 1);
    xx_q <= 16'(v0[0]) + (16'(v0[0]) <<< 1) + 16'(v0[4]) + (16'(v0[4]) <<< 1) - (16'(v0[2]) <<< 2) - (16'(v0[2]) <<< 1);
    yy_q <= 16'(u[0]) + (16'(u[1]) <<< 2) + (16'(u[2]) <<< 2) + (16'(u[2]) <<< 1) + (16'(u[3]) <<< 2) + 16'(u[4]);
  end

  // p3: quadratic products by 2731 and the linear coefficients
  logic signed [11:0] bx;
  logic signed [11:0] by;
  logic signed [11:0] rxy;

  ofe_round_sat #(.IN_W(16), .OUT_W(12), .SHIFT_W(3)) u_round_bx (
    .value  (q10_q),
    .shift  (3'd4),
    .result (bx)
  );

  ofe_round_sat #(.IN_W(16), .OUT_W(12), .SHIFT_W(3)) u_round_by (
    .value  (q01_q),
    .shift  (3'd4),
    .result (by)
  );

  ofe_round_sat #(.IN_W(16), .OUT_W(12), .SHIFT_W(3)) u_round_rxy (
    .value  (q11_q),
    .shift  (3'd4),
    .result (rxy)
  );

  logic signed [27:0] xx_product_q;
  logic signed [27:0] yy_product_q;
  logic [35:0]        linear_q;

  always_ff @(posedge gated_clk) begin
    xx_product_q <= (28'(xx_q) <<< 11) + (28'(xx_q) <<< 9) + (28'(xx_q) <<< 7) + (28'(xx_q) <<< 5) + (28'(xx_q) <<< 3) + (28'(xx_q) <<< 1) + 28'(xx_q);
    yy_product_q <= (28'(yy_q) <<< 11) + (28'(yy_q) <<< 9) + (28'(yy_q) <<< 7) + (28'(yy_q) <<< 5) + (28'(yy_q) <<< 3) + (28'(yy_q) <<< 1) + 28'(yy_q);
    linear_q <= {by, bx, rxy};
  end

  // p4: quadratic narrowing
  logic signed [11:0] rxx;
  logic signed [11:0] ryy;

  ofe_round_sat #(.IN_W(28), .OUT_W(12), .SHIFT_W(5)) u_round_rxx (
    .value  (xx_product_q),
    .shift  (5'd16),
    .result (rxx)
  );

  ofe_round_sat #(.IN_W(28), .OUT_W(12), .SHIFT_W(5)) u_round_ryy (
    .value  (yy_product_q),
    .shift  (5'd16),
    .result (ryy)
  );

  always_ff @(posedge gated_clk) begin
    out_coeffs <= {linear_q, ryy, rxx};
  end

  assign pre_emit = valid_q[STAGES-2] & tag_q[STAGES-2].emit;
  assign last_emit = valid_q[STAGES-1] & tag_q[STAGES-1].emit;
  assign out_last = tag_q[STAGES-1].last;
  assign busy = |valid_q;

endmodule
