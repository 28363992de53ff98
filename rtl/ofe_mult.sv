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

  localparam int LOW_W  = B_W / 2;
  localparam int HIGH_W = B_W - LOW_W;
  localparam int P_W    = A_W + B_W;

  logic signed [LOW_W:0]        b_low;
  logic signed [HIGH_W:0]       b_high;
  logic signed [A_W+LOW_W-1:0]  low_q;
  logic signed [A_W+HIGH_W-1:0] high_q;

  // low half of b is always unsigned, the high half carries the sign of b. A_W + B_W
  // bits hold the product for an unsigned b as well, since a is signed.
  assign b_low = {1'b0, b[LOW_W-1:0]};
  assign b_high = {B_SIGNED ? b[B_W-1] : 1'b0, b[B_W-1:LOW_W]};

  // stage 1: partial products
  always_ff @(posedge clk) begin
    if (enable) begin
      low_q <= a * b_low;
      high_q <= a * b_high;
    end
  end

  // stage 2: sum
  always_ff @(posedge clk) begin
    if (enable) begin
      product <= (P_W'(high_q) <<< LOW_W) + P_W'(low_q);
    end
  end

endmodule
