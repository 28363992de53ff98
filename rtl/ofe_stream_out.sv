module ofe_stream_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic [1:0]  occupancy,

  output logic [63:0] tdata,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  logic [64:0] middle;
  logic [64:0] tail;
  logic        pop;
  logic        head_load;
  logic        middle_load;
  logic        tail_load;
  logic        head_clk;
  logic        middle_clk;
  logic        tail_clk;
  logic [1:0]  occupancy_next;

  // tready comes straight from the pin and loads the pin register in the
  // same cycle. It drives only clock gate enables and the occupancy, and the
  // data muxes select on the occupancy alone.
  assign pop = tvalid & tready;
  assign head_load = (pop | ~tvalid) & (push | occupancy[1]);
  assign middle_load = pop ? ((occupancy == 2'd3) | ((occupancy == 2'd2) & push)) : ((occupancy == 2'd1) & push);
  assign tail_load = push & (pop ? (occupancy == 2'd3) : (occupancy == 2'd2));

  always_comb begin
    occupancy_next = occupancy;
    if (push & ~pop) begin
      occupancy_next = occupancy + 2'd1;
    end
    if (pop & ~push) begin
      occupancy_next = occupancy - 2'd1;
    end
  end

  ofe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  ofe_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (middle_load | rst),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  ofe_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load | rst),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (occupancy[1]) begin
      {tlast, tdata} <= middle;
    end else begin
      {tlast, tdata} <= {push_last, push_data};
    end
  end

  always_ff @(posedge middle_clk) begin
    if (occupancy == 2'd3) begin
      middle <= tail;
    end else begin
      middle <= {push_last, push_data};
    end
  end

  always_ff @(posedge tail_clk) begin
    tail <= {push_last, push_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= 2'd0;
      tvalid <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      tvalid <= (occupancy_next != 2'd0);
    end
  end

endmodule
