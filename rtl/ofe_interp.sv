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
  input  logic [5:0]  fraction_x,
  input  logic [5:0]  fraction_y,
  output logic [59:0] c2
);

  logic               g6_clock;
  logic               g7_clock;

  logic signed [17:0] top_term [5][7];
  logic signed [17:0] bottom_term [5][7];
  logic signed [17:0] top_sum [5];
  logic signed [17:0] bottom_sum [5];
  logic signed [17:0] a0 [5];
  logic signed [17:0] a1 [5];
  logic [5:0]         g6_fraction_y;

  logic signed [23:0] term [5][7];
  logic signed [23:0] sum [5];
  logic signed [23:0] v [5];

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

  // g5 horizontal
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 6; i++) begin
        top_term[k][i] = fraction_x[i] ? (18'($signed(corner10[12*k +: 12])) <<< i) : (18'($signed(corner00[12*k +: 12])) <<< i);
        bottom_term[k][i] = fraction_x[i] ? (18'($signed(corner11[12*k +: 12])) <<< i) : (18'($signed(corner01[12*k +: 12])) <<< i);
      end
      top_term[k][6] = 18'($signed(corner00[12*k +: 12]));
      bottom_term[k][6] = 18'($signed(corner01[12*k +: 12]));
      top_sum[k] = top_term[k][0] + top_term[k][1] + top_term[k][2] + top_term[k][3] + top_term[k][4] + top_term[k][5] + top_term[k][6];
      bottom_sum[k] = bottom_term[k][0] + bottom_term[k][1] + bottom_term[k][2] + bottom_term[k][3] + bottom_term[k][4] + bottom_term[k][5] + bottom_term[k][6];
    end
  end

  always_ff @(posedge g6_clock) begin
    for (int k = 0; k < 5; k++) begin
      a0[k] <= top_sum[k];
      a1[k] <= bottom_sum[k];
    end
    g6_fraction_y <= fraction_y;
  end

  // g6 vertical
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 6; i++) begin
        term[k][i] = g6_fraction_y[i] ? (24'(a1[k]) <<< i) : (24'(a0[k]) <<< i);
      end
      term[k][6] = 24'(a0[k]);
      sum[k] = term[k][0] + term[k][1] + term[k][2] + term[k][3] + term[k][4] + term[k][5] + term[k][6];
    end
  end

  always_ff @(posedge g7_clock) begin
    for (int k = 0; k < 5; k++) begin
      v[k] <= sum[k];
    end
  end

  // g7 round and saturate
  for (genvar k = 0; k < 5; k++) begin : g_round
    ofe_round_sat #(
      .IN_W    (24),
      .OUT_W   (12),
      .SHIFT_W (4)
    ) u_round (
      .value  (v[k]),
      .shift  (4'd12),
      .result (c2[12*k +: 12])
    );
  end

endmodule
