module ofe_mult #(
  parameter int A_W      = 16,
  parameter int B_W      = 16,
  parameter bit B_SIGNED = 1
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic signed [A_W-1:0]     a,
  input  logic        [B_W-1:0]     b,
  output logic signed [A_W+B_W-1:0] product
);

  localparam int P_W    = A_W + B_W;
  localparam int PP_W   = A_W + 1;
  localparam int SB_W   = B_SIGNED ? B_W : B_W + 1;
  localparam int DIGITS = (SB_W + 1) / 2;
  localparam int ROWS   = B_SIGNED ? DIGITS + 1 : DIGITS;

  // rows left after each level, 4:2 on groups of four and 3:2 on a remainder of three
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 4) + ((count % 4 == 3) ? 2 : count % 4);
    end
    return count;
  endfunction

  function automatic int level_count(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic signed [B_W:0]  b_signed;
  logic [2*DIGITS:0]    b_window;
  logic [DIGITS-1:0]    one;
  logic [DIGITS-1:0]    two;
  logic [DIGITS-1:0]    negative;
  logic [PP_W-1:0]      pattern [DIGITS];
  logic [P_W-1:0]       partial [ROWS];
  logic [P_W-1:0]       tree [LEVELS+1][ROWS];
  logic [P_W-1:0]       sum_q;
  logic [P_W-1:0]       carry_q;

  // radix-4 booth digits, an unsigned b gets a zero sign bit
  assign b_signed = {B_SIGNED ? b[B_W-1] : 1'b0, b};
  assign b_window = {(2 * DIGITS)'(b_signed), 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0] triple;

    assign triple = b_window[2*j +: 3];
    assign one[j] = triple[1] ^ triple[0];
    assign two[j] = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign negative[j] = triple[2];

    // a negative digit takes the ones' complement here, its +1 goes into the next row
    for (genvar i = 0; i < PP_W; i++) begin : g_bit
      if (i == 0) begin : g_low
        assign pattern[j][i] = (one[j] & a[0]) ^ negative[j];
      end else if (i == PP_W - 1) begin : g_sign
        assign pattern[j][i] = ((one[j] | two[j]) & a[A_W-1]) ^ negative[j];
      end else begin : g_middle
        assign pattern[j][i] = ((one[j] & a[i]) | (two[j] & a[i-1])) ^ negative[j];
      end
    end
  end

  // sign extension folded into constant bits: the first row carries s s ~s above
  // its sign, every later row ~s 1, and the offsets they add cancel above bit P_W-1
  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      partial[j] = '0;
    end
    for (int j = 0; j < DIGITS; j++) begin
      for (int i = 0; i < PP_W - 1; i++) begin
        if (2 * j + i < P_W) begin
          partial[j][2*j+i] = pattern[j][i];
        end
      end
      if (j == 0) begin
        partial[0][PP_W-1] = pattern[0][PP_W-1];
        if (PP_W < P_W) begin
          partial[0][PP_W] = pattern[0][PP_W-1];
        end
        if (PP_W + 1 < P_W) begin
          partial[0][PP_W+1] = ~pattern[0][PP_W-1];
        end
      end else begin
        if (2 * j + PP_W - 1 < P_W) begin
          partial[j][2*j+PP_W-1] = ~pattern[j][PP_W-1];
        end
        if (2 * j + PP_W < P_W) begin
          partial[j][2*j+PP_W] = 1'b1;
        end
      end
      if (j + 1 < ROWS) begin
        partial[j+1][2*j] = negative[j];
      end
    end
  end

  for (genvar j = 0; j < ROWS; j++) begin : g_row
    assign tree[0][j] = partial[j];
  end

  // compressor tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(ROWS, level);
    localparam int QUADS   = IN_ROWS / 4;
    localparam int REST    = IN_ROWS % 4;

    for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
      logic [P_W-1:0] w;
      logic [P_W-1:0] x;
      logic [P_W-1:0] y;
      logic [P_W-1:0] z;
      logic [P_W-1:0] lateral;
      logic [P_W-1:0] parity;

      assign w = tree[level][4*quad];
      assign x = tree[level][4*quad+1];
      assign y = tree[level][4*quad+2];
      assign z = tree[level][4*quad+3];
      assign lateral = ((w & x) | (w & y) | (x & y)) << 1;
      assign parity = w ^ x ^ y ^ z;
      assign tree[level+1][2*quad] = parity ^ lateral;
      assign tree[level+1][2*quad+1] = ((parity & lateral) | (~parity & z)) << 1;
    end

    if (REST == 3) begin : g_triple
      logic [P_W-1:0] x;
      logic [P_W-1:0] y;
      logic [P_W-1:0] z;

      assign x = tree[level][4*QUADS];
      assign y = tree[level][4*QUADS+1];
      assign z = tree[level][4*QUADS+2];
      assign tree[level+1][2*QUADS] = x ^ y ^ z;
      assign tree[level+1][2*QUADS+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end else begin : g_pass
      for (genvar row = 0; row < REST; row++) begin : g_row
        assign tree[level+1][2*QUADS+row] = tree[level][4*QUADS+row];
      end
    end
  end

  // stage 1: product in carry-save form
  always_ff @(posedge clk) begin
    if (enable) begin
      sum_q <= tree[LEVELS][0];
      carry_q <= tree[LEVELS][1];
    end
  end

  // stage 2: carry-propagate add
  always_ff @(posedge clk) begin
    if (enable) begin
      product <= sum_q + carry_q;
    end
  end

endmodule
