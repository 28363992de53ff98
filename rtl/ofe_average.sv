module ofe_average #(
  parameter int AVG_TAPS = 5
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          advance,
  input  logic          pass_flow,
  input  logic          in_valid,
  input  ofe_pkg::tag_t in_tag,
  input  logic [63:0]   in_fields,
  input  logic [7:0]    in_luma,
  output logic          out_valid,
  output ofe_pkg::tag_t out_tag,
  output logic [79:0]   out_fields,
  output logic [39:0]   out_luma,
  output logic          busy
);

  // only 3 and 5 taps have weights below, any other value fails elaboration on the missing module
  if (AVG_TAPS != 3 && AVG_TAPS != 5) begin : g_unsupported_taps
    ofe_average_taps_must_be_3_or_5 u_unsupported ();
  end

  localparam int NORM_SHIFT = (AVG_TAPS == 5) ? 6 : 2;

  function automatic logic signed [21:0] binomial(
    input logic signed [17:0] t0,
    input logic signed [17:0] t1,
    input logic signed [17:0] t2,
    input logic signed [17:0] t3,
    input logic signed [17:0] t4
  );
    if (AVG_TAPS == 5) begin
      binomial = 22'(t0) + (22'(t1) <<< 2) + (22'(t2) <<< 2) + (22'(t2) <<< 1) + (22'(t3) <<< 2) + 22'(t4);
    end else begin
      binomial = 22'(t1) + (22'(t2) <<< 1) + 22'(t3);
    end
  endfunction

  logic gated_clk;

  ofe_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // a0: luma entry of an expansion pass
  logic          entry_valid_q;
  ofe_pkg::tag_t entry_tag_q;
  logic [7:0]    luma_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= in_valid & ~pass_flow;
    end
  end

  always_ff @(posedge gated_clk) begin
    entry_tag_q <= in_tag;
    luma_q <= in_luma;
  end

  // a flow pass reads the build output register directly
  logic          source_valid;
  ofe_pkg::tag_t source_tag;
  logic [63:0]   source_value;

  assign source_valid = pass_flow ? in_valid : entry_valid_q;
  assign source_tag = pass_flow ? in_tag : entry_tag_q;
  assign source_value = pass_flow ? in_fields : {56'b0, luma_q};

  // a1: macro read
  logic          a1_valid;
  ofe_pkg::tag_t a1_tag;
  logic [63:0]   a1_value;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= source_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    a1_tag <= source_tag;
    a1_value <= source_value;
  end

  // column 0 lives in flops instead of a macro. with an odd column count the last column of a
  // row and column 0 of the next have the same parity, and their write and read would collide.
  logic source_in_macro;
  logic a1_in_macro;
  logic read_even;
  logic read_odd;
  logic write_even;
  logic write_odd;
  logic write_column_zero;

  assign source_in_macro = source_valid & ~source_tag.first & (source_tag.col != 6'd0);
  assign a1_in_macro = a1_valid & (a1_tag.col != 6'd0);
  assign read_even = advance & source_in_macro & ~source_tag.col[0];
  assign read_odd = advance & source_in_macro & source_tag.col[0];
  assign write_even = advance & a1_in_macro & ~a1_tag.col[0];
  assign write_odd = advance & a1_in_macro & a1_tag.col[0];
  assign write_column_zero = advance & a1_valid & (a1_tag.col == 6'd0);

  logic [5:0]   even_addr;
  logic [5:0]   odd_addr;
  logic [255:0] even_data;
  logic [255:0] odd_data;
  logic [255:0] updated;

  assign even_addr = write_even ? {1'b0, a1_tag.col[5:1]} : {1'b0, source_tag.col[5:1]};
  assign odd_addr = write_odd ? {1'b0, a1_tag.col[5:1]} : {1'b0, source_tag.col[5:1]};

  ofe_ram_64x256 u_ram_even (
    .clk        (clk),
    .enable     (read_even | write_even),
    .write      (write_even),
    .addr       (even_addr),
    .write_data (updated),
    .read_data  (even_data)
  );

  ofe_ram_64x256 u_ram_odd (
    .clk        (clk),
    .enable     (read_odd | write_odd),
    .write      (write_odd),
    .addr       (odd_addr),
    .write_data (updated),
    .read_data  (odd_data)
  );

  logic gated_clk_column_zero;
  logic [255:0] column_zero_q;

  ofe_clock_gate u_gate_column_zero (
    .clk         (clk),
    .enable      (write_column_zero | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_column_zero)
  );

  always_ff @(posedge gated_clk_column_zero) begin
    column_zero_q <= updated;
  end

  // slot 0 is the oldest row, slot 3 the newest
  logic [255:0] stored;
  logic [63:0]  new_row;

  always_comb begin
    if (a1_tag.col == 6'd0) begin
      stored = column_zero_q;
    end else if (a1_tag.col[0]) begin
      stored = odd_data;
    end else begin
      stored = even_data;
    end
  end

  assign new_row = a1_tag.drain ? stored[255:192] : a1_value;
  assign updated = a1_tag.first ? {4{new_row}} : {new_row, stored[255:64]};

  // a2: vertical taps
  logic          a2_valid;
  ofe_pkg::tag_t a2_tag;
  logic [63:0]   taps_q [5];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    a2_tag <= a1_tag;
    taps_q[0] <= stored[63:0];
    taps_q[1] <= stored[127:64];
    taps_q[2] <= stored[191:128];
    taps_q[3] <= stored[255:192];
    taps_q[4] <= new_row;
  end

  assign out_luma = {taps_q[4][7:0], taps_q[3][7:0], taps_q[2][7:0], taps_q[1][7:0], taps_q[0][7:0]};

  // a3: vertical sums
  logic               a3_valid;
  ofe_pkg::tag_t      a3_tag;
  logic signed [15:0] vertical_g11_q;
  logic signed [15:0] vertical_g12_q;
  logic signed [15:0] vertical_g22_q;
  logic signed [17:0] vertical_f1_q;
  logic signed [17:0] vertical_f2_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      a3_valid <= 1'b0;
    end else begin
      a3_valid <= a2_valid & pass_flow;
    end
  end

  logic signed [11:0] g11_tap [5];
  logic signed [11:0] g12_tap [5];
  logic signed [11:0] g22_tap [5];
  logic signed [13:0] f1_tap [5];
  logic signed [13:0] f2_tap [5];

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      g11_tap[t] = taps_q[t][11:0];
      g12_tap[t] = taps_q[t][23:12];
      g22_tap[t] = taps_q[t][35:24];
      f1_tap[t] = taps_q[t][49:36];
      f2_tap[t] = taps_q[t][63:50];
    end
  end

  always_ff @(posedge gated_clk) begin
    a3_tag <= a2_tag;
    vertical_g11_q <= 16'(binomial(18'(g11_tap[0]), 18'(g11_tap[1]), 18'(g11_tap[2]), 18'(g11_tap[3]), 18'(g11_tap[4])));
    vertical_g12_q <= 16'(binomial(18'(g12_tap[0]), 18'(g12_tap[1]), 18'(g12_tap[2]), 18'(g12_tap[3]), 18'(g12_tap[4])));
    vertical_g22_q <= 16'(binomial(18'(g22_tap[0]), 18'(g22_tap[1]), 18'(g22_tap[2]), 18'(g22_tap[3]), 18'(g22_tap[4])));
    vertical_f1_q <= 18'(binomial(18'(f1_tap[0]), 18'(f1_tap[1]), 18'(f1_tap[2]), 18'(f1_tap[3]), 18'(f1_tap[4])));
    vertical_f2_q <= 18'(binomial(18'(f2_tap[0]), 18'(f2_tap[1]), 18'(f2_tap[2]), 18'(f2_tap[3]), 18'(f2_tap[4])));
  end

  // horizontal window, shifts once per valid entry
  logic               gated_clk_window;
  logic signed [15:0] window_g11 [4];
  logic signed [15:0] window_g12 [4];
  logic signed [15:0] window_g22 [4];
  logic signed [17:0] window_f1 [4];
  logic signed [17:0] window_f2 [4];

  ofe_clock_gate u_gate_window (
    .clk         (clk),
    .enable      ((advance & a3_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_window)
  );

  always_ff @(posedge gated_clk_window) begin
    window_g11[0] <= vertical_g11_q;
    window_g12[0] <= vertical_g12_q;
    window_g22[0] <= vertical_g22_q;
    window_f1[0] <= vertical_f1_q;
    window_f2[0] <= vertical_f2_q;
    for (int i = 1; i < 4; i++) begin
      window_g11[i] <= window_g11[i-1];
      window_g12[i] <= window_g12[i-1];
      window_g22[i] <= window_g22[i-1];
      window_f1[i] <= window_f1[i-1];
      window_f2[i] <= window_f2[i-1];
    end
  end

  // a4: horizontal sums
  logic               a4_valid;
  ofe_pkg::tag_t      a4_tag;
  logic signed [19:0] sum_g11_q;
  logic signed [19:0] sum_g12_q;
  logic signed [19:0] sum_g22_q;
  logic signed [21:0] sum_f1_q;
  logic signed [21:0] sum_f2_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      a4_valid <= 1'b0;
    end else begin
      a4_valid <= a3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    a4_tag <= a3_tag;
    sum_g11_q <= 20'(binomial(18'(window_g11[3]), 18'(window_g11[2]), 18'(window_g11[1]), 18'(window_g11[0]), 18'(vertical_g11_q)));
    sum_g12_q <= 20'(binomial(18'(window_g12[3]), 18'(window_g12[2]), 18'(window_g12[1]), 18'(window_g12[0]), 18'(vertical_g12_q)));
    sum_g22_q <= 20'(binomial(18'(window_g22[3]), 18'(window_g22[2]), 18'(window_g22[1]), 18'(window_g22[0]), 18'(vertical_g22_q)));
    sum_f1_q <= binomial(window_f1[3], window_f1[2], window_f1[1], window_f1[0], vertical_f1_q);
    sum_f2_q <= binomial(window_f2[3], window_f2[2], window_f2[1], window_f2[0], vertical_f2_q);
  end

  // a5: normalization
  logic signed [13:0] g11_average;
  logic signed [13:0] g12_average;
  logic signed [13:0] g22_average;
  logic signed [15:0] h1_average;
  logic signed [15:0] h2_average;

  ofe_round_sat #(.IN_W(20), .OUT_W(14), .SHIFT_W(3)) u_round_g11 (
    .value  (sum_g11_q),
    .shift  (3'(NORM_SHIFT)),
    .result (g11_average)
  );

  ofe_round_sat #(.IN_W(20), .OUT_W(14), .SHIFT_W(3)) u_round_g12 (
    .value  (sum_g12_q),
    .shift  (3'(NORM_SHIFT)),
    .result (g12_average)
  );

  ofe_round_sat #(.IN_W(20), .OUT_W(14), .SHIFT_W(3)) u_round_g22 (
    .value  (sum_g22_q),
    .shift  (3'(NORM_SHIFT)),
    .result (g22_average)
  );

  ofe_round_sat #(.IN_W(22), .OUT_W(16), .SHIFT_W(3)) u_round_h1 (
    .value  (sum_f1_q),
    .shift  (3'(NORM_SHIFT)),
    .result (h1_average)
  );

  ofe_round_sat #(.IN_W(22), .OUT_W(16), .SHIFT_W(3)) u_round_h2 (
    .value  (sum_f2_q),
    .shift  (3'(NORM_SHIFT)),
    .result (h2_average)
  );

  logic          a5_valid;
  ofe_pkg::tag_t a5_tag;
  logic [79:0]   a5_fields;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      a5_valid <= 1'b0;
    end else begin
      a5_valid <= a4_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    a5_tag <= a4_tag;
    a5_fields <= {6'b0, h2_average, h1_average, g22_average, g12_average, g11_average};
  end

  // an expansion pass leaves after the vertical taps
  assign out_valid = pass_flow ? a5_valid : a2_valid;
  assign out_tag = pass_flow ? a5_tag : a2_tag;
  assign out_fields = a5_fields;
  assign busy = entry_valid_q | a1_valid | a2_valid | a3_valid | a4_valid | a5_valid;

endmodule
