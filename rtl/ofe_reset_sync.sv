module ofe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    rst <= meta;
  end

endmodule
