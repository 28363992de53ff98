module ofe_build (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               entry_valid,
  input  ofe_pkg::tag_t      entry_tag,
  input  logic [59:0]        c1,
  input  logic [59:0]        c2,
  input  logic signed [9:0]  ex,
  input  logic signed [9:0]  ey,
  input  logic [4:0]         shift,
  output logic               out_valid,
  output ofe_pkg::tag_t      out_tag,
  output logic [63:0]        out_fields,
  output logic               busy
);

  localparam int STAGES = 10;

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
      valid_q <= {valid_q[STAGES-2:0], entry_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_q[0] <= entry_tag;
    for (int i = 1; i < STAGES; i++) begin
      tag_q[i] <= tag_q[i-1];
    end
  end

  // b0: entry register
  logic [59:0]       c1_q;
  logic [59:0]       c2_q;
  logic signed [9:0] ex_q;
  logic signed [9:0] ey_q;

  always_ff @(posedge gated_clk) begin
    c1_q <= c1;
    c2_q <= c2;
    ex_q <= ex;
    ey_q <= ey;
  end

  // b1: matrix sums and linear differences
  logic signed [11:0] rxx1;
  logic signed [11:0] ryy1;
  logic signed [11:0] rxy1;
  logic signed [11:0] bx1;
  logic signed [11:0] by1;
  logic signed [11:0] rxx2;
  logic signed [11:0] ryy2;
  logic signed [11:0] rxy2;
  logic signed [11:0] bx2;
  logic signed [11:0] by2;

  assign rxx1 = c1_q[11:0];
  assign ryy1 = c1_q[23:12];
  assign rxy1 = c1_q[35:24];
  assign bx1 = c1_q[47:36];
  assign by1 = c1_q[59:48];
  assign rxx2 = c2_q[11:0];
  assign ryy2 = c2_q[23:12];
  assign rxy2 = c2_q[35:24];
  assign bx2 = c2_q[47:36];
  assign by2 = c2_q[59:48];

  // a11 and a22 are half of m11 and m22, the factor 2 is applied after the products
  logic signed [12:0] a11_q;
  logic signed [12:0] a22_q;
  logic signed [12:0] m12_q;
  logic signed [13:0] diagonal_q;
  logic signed [12:0] db1_q;
  logic signed [12:0] db2_q;
  logic signed [9:0]  ex1_q;
  logic signed [9:0]  ey1_q;

  always_ff @(posedge gated_clk) begin
    a11_q <= 13'(rxx1) + 13'(rxx2);
    a22_q <= 13'(ryy1) + 13'(ryy2);
    m12_q <= 13'(rxy1) + 13'(rxy2);
    diagonal_q <= 14'(rxx1) + 14'(rxx2) + 14'(ryy1) + 14'(ryy2);
    db1_q <= 13'(bx1) - 13'(bx2);
    db2_q <= 13'(by1) - 13'(by2);
    ex1_q <= ex_q;
    ey1_q <= ey_q;
  end

  // b2, b3: products of m with e and with itself
  // the multipliers run on the stage clock, which is already gated, so their enables are tied high
  logic signed [22:0] a11_ex;
  logic signed [22:0] m12_ey;
  logic signed [22:0] m12_ex;
  logic signed [22:0] a22_ey;
  logic signed [25:0] a11_square;
  logic signed [25:0] m12_square;
  logic signed [25:0] a22_square;
  logic signed [26:0] m12_diagonal;

  ofe_mult #(.A_W(13), .B_W(10)) u_mult_a11_ex (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (a11_q),
    .b       (ex1_q),
    .product (a11_ex)
  );

  ofe_mult #(.A_W(13), .B_W(10)) u_mult_m12_ey (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (m12_q),
    .b       (ey1_q),
    .product (m12_ey)
  );

  ofe_mult #(.A_W(13), .B_W(10)) u_mult_m12_ex (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (m12_q),
    .b       (ex1_q),
    .product (m12_ex)
  );

  ofe_mult #(.A_W(13), .B_W(10)) u_mult_a22_ey (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (a22_q),
    .b       (ey1_q),
    .product (a22_ey)
  );

  ofe_mult #(.A_W(13), .B_W(13)) u_mult_a11_square (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (a11_q),
    .b       (a11_q),
    .product (a11_square)
  );

  ofe_mult #(.A_W(13), .B_W(13)) u_mult_m12_square (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (m12_q),
    .b       (m12_q),
    .product (m12_square)
  );

  ofe_mult #(.A_W(13), .B_W(13)) u_mult_a22_square (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (a22_q),
    .b       (a22_q),
    .product (a22_square)
  );

  ofe_mult #(.A_W(14), .B_W(13)) u_mult_m12_diagonal (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (diagonal_q),
    .b       (m12_q),
    .product (m12_diagonal)
  );

  // matrix terms wait beside the multipliers for the right-hand side
  logic signed [12:0] a11_d [4];
  logic signed [12:0] a22_d [4];
  logic signed [12:0] m12_d [4];
  logic signed [12:0] db1_d [3];
  logic signed [12:0] db2_d [3];

  always_ff @(posedge gated_clk) begin
    a11_d[0] <= a11_q;
    a22_d[0] <= a22_q;
    m12_d[0] <= m12_q;
    db1_d[0] <= db1_q;
    db2_d[0] <= db2_q;
    a11_d[1] <= a11_d[0];
    a22_d[1] <= a22_d[0];
    m12_d[1] <= m12_d[0];
    db1_d[1] <= db1_d[0];
    db2_d[1] <= db2_d[0];
    a11_d[2] <= a11_d[1];
    a22_d[2] <= a22_d[1];
    m12_d[2] <= m12_d[1];
    db1_d[2] <= db1_d[1];
    db2_d[2] <= db2_d[1];
    a11_d[3] <= a11_d[2];
    a22_d[3] <= a22_d[2];
    m12_d[3] <= m12_d[2];
  end

  // b4: mismatch and matrix sums
  logic signed [24:0] mismatch1_q;
  logic signed [24:0] mismatch2_q;
  logic signed [27:0] g11_wide_q;
  logic signed [27:0] g12_wide_q;
  logic signed [27:0] g22_wide_q;

  always_ff @(posedge gated_clk) begin
    mismatch1_q <= (25'(a11_ex) <<< 1) + 25'(m12_ey);
    mismatch2_q <= 25'(m12_ex) + (25'(a22_ey) <<< 1);
    g11_wide_q <= (28'(a11_square) <<< 2) + 28'(m12_square);
    g12_wide_q <= 28'(m12_diagonal) <<< 1;
    g22_wide_q <= 28'(m12_square) + (28'(a22_square) <<< 2);
  end

  // b5: right-hand side
  logic signed [17:0] mismatch1_narrow;
  logic signed [17:0] mismatch2_narrow;

  ofe_round_sat #(.IN_W(25), .OUT_W(18), .SHIFT_W(3)) u_round_mismatch1 (
    .value  (mismatch1_q),
    .shift  (3'd6),
    .result (mismatch1_narrow)
  );

  ofe_round_sat #(.IN_W(25), .OUT_W(18), .SHIFT_W(3)) u_round_mismatch2 (
    .value  (mismatch2_q),
    .shift  (3'd6),
    .result (mismatch2_narrow)
  );

  logic signed [18:0] r1_q;
  logic signed [18:0] r2_q;

  always_ff @(posedge gated_clk) begin
    r1_q <= (19'(db1_d[2]) <<< 1) + 19'(mismatch1_narrow);
    r2_q <= (19'(db2_d[2]) <<< 1) + 19'(mismatch2_narrow);
  end

  // b5: matrix narrowing
  logic signed [11:0] g11_narrow;
  logic signed [11:0] g12_narrow;
  logic signed [11:0] g22_narrow;

  ofe_round_sat #(.IN_W(28), .OUT_W(12), .SHIFT_W(5)) u_round_g11 (
    .value  (g11_wide_q),
    .shift  (shift),
    .result (g11_narrow)
  );

  ofe_round_sat #(.IN_W(28), .OUT_W(12), .SHIFT_W(5)) u_round_g12 (
    .value  (g12_wide_q),
    .shift  (shift),
    .result (g12_narrow)
  );

  ofe_round_sat #(.IN_W(28), .OUT_W(12), .SHIFT_W(5)) u_round_g22 (
    .value  (g22_wide_q),
    .shift  (shift),
    .result (g22_narrow)
  );

  logic [35:0] matrix_d [4];

  always_ff @(posedge gated_clk) begin
    matrix_d[0] <= {g22_narrow, g12_narrow, g11_narrow};
    matrix_d[1] <= matrix_d[0];
    matrix_d[2] <= matrix_d[1];
    matrix_d[3] <= matrix_d[2];
  end

  // b6, b7: right-hand products
  logic signed [31:0] a11_r1;
  logic signed [31:0] m12_r2;
  logic signed [31:0] m12_r1;
  logic signed [31:0] a22_r2;

  ofe_mult #(.A_W(19), .B_W(13)) u_mult_a11_r1 (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (r1_q),
    .b       (a11_d[3]),
    .product (a11_r1)
  );

  ofe_mult #(.A_W(19), .B_W(13)) u_mult_m12_r2 (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (r2_q),
    .b       (m12_d[3]),
    .product (m12_r2)
  );

  ofe_mult #(.A_W(19), .B_W(13)) u_mult_m12_r1 (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (r1_q),
    .b       (m12_d[3]),
    .product (m12_r1)
  );

  ofe_mult #(.A_W(19), .B_W(13)) u_mult_a22_r2 (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (r2_q),
    .b       (a22_d[3]),
    .product (a22_r2)
  );

  // b8: right-hand sums
  logic signed [33:0] h1_q;
  logic signed [33:0] h2_q;

  always_ff @(posedge gated_clk) begin
    h1_q <= (34'(a11_r1) <<< 1) + 34'(m12_r2);
    h2_q <= 34'(m12_r1) + (34'(a22_r2) <<< 1);
  end

  // b9: right-hand narrowing
  logic signed [13:0] f1_narrow;
  logic signed [13:0] f2_narrow;

  ofe_round_sat #(.IN_W(34), .OUT_W(14), .SHIFT_W(5)) u_round_h1 (
    .value  (h1_q),
    .shift  (shift),
    .result (f1_narrow)
  );

  ofe_round_sat #(.IN_W(34), .OUT_W(14), .SHIFT_W(5)) u_round_h2 (
    .value  (h2_q),
    .shift  (shift),
    .result (f2_narrow)
  );

  always_ff @(posedge gated_clk) begin
    out_fields <= {f2_narrow, f1_narrow, matrix_d[3]};
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_tag = tag_q[STAGES-1];
  assign busy = |valid_q;

endmodule
