module ofe_interp (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        g5_valid,
  input  logic        g6_valid,
  input  logic [59:0] corner00,
  input  logic [59:0] corner10,
  input  logic [59:0] corner01,
  input  logic [59:0] corner11,
  input  logic [5:0]  fraction_x [5],
  input  logic [5:0]  fraction_y,
  output logic [59:0] c2
);

  logic               g6_clock;
  logic               g7_clock;

  ofe_clock_gate u_g6_gate (
    .clk         (clk),
    .enable      (g5_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (g6_clock)
  );

  ofe_clock_gate u_g7_gate (
    .clk         (clk),
    .enable      (g6_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (g7_clock)
  );

  // (64 - f) p + f q is summed as p plus six terms that take q where the bit of f is set
  // and p elsewhere, so that no subtraction runs ahead of the adder tree
  for (genvar k = 0; k < 5; k++) begin : g_coefficient
    logic signed [11:0] p00;
    logic signed [11:0] p10;
    logic signed [11:0] p01;
    logic signed [11:0] p11;
    logic signed [17:0] top_term [7];
    logic signed [17:0] bottom_term [7];
    logic signed [17:0] a0;
    logic signed [17:0] a1;
    logic [5:0]         fraction_y_q;
    logic [23:0]        term [7];
    logic [23:0]        level1 [5];
    logic [23:0]        level2 [4];
    logic [23:0]        level3 [3];
    logic [23:0]        sum;
    logic [23:0]        carry;
    logic [23:0]        sum_q;
    logic [23:0]        carry_q;
    logic signed [23:0] v;

    assign p00 = corner00[12*k +: 12];
    assign p10 = corner10[12*k +: 12];
    assign p01 = corner01[12*k +: 12];
    assign p11 = corner11[12*k +: 12];

    // g5 horizontal
    always_comb begin
      for (int i = 0; i < 6; i++) begin
        top_term[i] = fraction_x[k][i] ? (18'(p10) <<< i) : (18'(p00) <<< i);
        bottom_term[i] = fraction_x[k][i] ? (18'(p11) <<< i) : (18'(p01) <<< i);
      end
      top_term[6] = 18'(p00);
      bottom_term[6] = 18'(p01);
    end

    always_ff @(posedge g6_clock) begin
      a0 <= top_term[0] + top_term[1] + top_term[2] + top_term[3] + top_term[4] + top_term[5] + top_term[6];
      a1 <= bottom_term[0] + bottom_term[1] + bottom_term[2] + bottom_term[3] + bottom_term[4] + bottom_term[5] + bottom_term[6];
    end

    // one copy of the vertical fraction per coefficient, kept apart so that
    // synthesis does not merge them back into one high-fanout flop
    (* keep *)
    always_ff @(posedge g6_clock) begin
      fraction_y_q <= fraction_y;
    end

    // g6 vertical, left in carry-save form
    always_comb begin
      for (int i = 0; i < 6; i++) begin
        term[i] = fraction_y_q[i] ? (24'(a1) << i) : (24'(a0) << i);
      end
      term[6] = 24'(a0);
    end

    assign level1[0] = term[0] ^ term[1] ^ term[2];
    assign level1[1] = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    assign level1[2] = term[3] ^ term[4] ^ term[5];
    assign level1[3] = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;
    assign level1[4] = term[6];

    assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
    assign level2[1] = ((level1[0] & level1[1]) | (level1[0] & level1[2]) | (level1[1] & level1[2])) << 1;
    assign level2[2] = level1[3];
    assign level2[3] = level1[4];

    assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
    assign level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    assign level3[2] = level2[3];

    assign sum = level3[0] ^ level3[1] ^ level3[2];
    assign carry = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;

    always_ff @(posedge g7_clock) begin
      sum_q <= sum;
      carry_q <= carry;
    end

    // g7 final add, round and saturate
    assign v = sum_q + carry_q;

    ofe_round_sat #(
      .IN_W    (24),
      .OUT_W   (12),
      .SHIFT_W (4)
    ) u_round (
      .value  (v),
      .shift  (4'd12),
      .result (c2[12*k +: 12])
    );
  end

endmodule
