module ofe_round_sat #(
  parameter int IN_W    = 32,
  parameter int OUT_W   = 16,
  parameter int SHIFT_W = 5
) (
  input  logic signed [IN_W-1:0]    value,
  input  logic        [SHIFT_W-1:0] shift,
  output logic signed [OUT_W-1:0]   result
);

  localparam int EXT_W = IN_W + 1;

  logic        [SHIFT_W-1:0] amount;
  logic signed [EXT_W-1:0]   extended;
  logic signed [EXT_W-1:0]   floor_value;
  logic        [OUT_W-1:0]   floor_next;
  logic        [EXT_W:0]     half_window;
  logic        [EXT_W-1:0]   below_half;
  logic                      negative;
  logic                      half;
  logic                      sticky;
  logic                      round_up;
  logic                      high_zero;
  logic                      high_ones;
  logic                      at_max;

  // past the width every shift gives the same result
  always_comb begin
    if (32'(shift) > EXT_W) begin
      amount = SHIFT_W'(EXT_W);
    end else begin
      amount = shift;
    end
  end

  // round as floor plus a round-up bit. the increment starts from the floor alone and
  // the round-up bit only selects it, so the sticky or-tree stays off the carry chain.
  // a bias adder over the full input width does not close.
  assign negative = value[IN_W-1];
  assign extended = {negative, value};
  assign floor_value = extended >>> amount;
  assign half_window = {extended, 1'b0} >> amount;
  assign half = half_window[0];
  assign below_half = ~({EXT_W{1'b1}} << amount) >> 1;
  assign sticky = |(extended & below_half);
  assign round_up = half & (~negative | sticky);

  // saturate, rounding up from the largest value saturates as well
  assign high_zero = (floor_value[EXT_W-1:OUT_W-1] == '0);
  assign high_ones = (floor_value[EXT_W-1:OUT_W-1] == '1);
  assign at_max = high_zero & (floor_value[OUT_W-2:0] == '1);
  assign floor_next = floor_value[OUT_W-1:0] + 1'b1;

  always_comb begin
    if (!negative && (!high_zero || (at_max && round_up))) begin
      result = {1'b0, {(OUT_W-1){1'b1}}};
    end else if (negative && !high_ones) begin
      result = {1'b1, {(OUT_W-1){1'b0}}};
    end else if (round_up) begin
      result = floor_next;
    end else begin
      result = floor_value[OUT_W-1:0];
    end
  end

endmodule
