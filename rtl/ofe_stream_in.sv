module ofe_stream_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] tdata,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready,

  input  logic         pass_start,
  input  logic         enable,
  input  logic [5:0]   stripes,
  input  logic [5:0]   cols_full,
  input  logic [5:0]   cols_last,
  input  logic [11:0]  rows,

  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         pop,

  input  logic         stripe_allow,
  input  logic         error_clear,
  output logic         frame_error
);

  logic         spare_valid;
  logic [127:0] spare_data;
  logic         accept;
  logic         head_load;
  logic         spare_load;
  logic         head_clk;
  logic         spare_clk;
  logic         head_valid_next;
  logic         spare_valid_next;

  logic [5:0]   col;
  logic [11:0]  row;
  logic [5:0]   stripe;
  logic         stripe_last;
  logic         col_end;
  logic         row_end;
  logic         beat_last;
  logic         done;
  logic         done_next;
  logic         stripe_open;
  logic         stripe_open_next;

  assign accept = tvalid & tready;

  // skid buffer
  assign head_load = (pop | ~head_valid) & (spare_valid | accept);
  assign spare_load = accept & head_valid & ~pop;
  assign head_valid_next = spare_valid | accept | (head_valid & ~pop);
  assign spare_valid_next = (spare_valid & head_valid & ~pop) | spare_load;

  ofe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  ofe_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | rst),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : tdata;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= tdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // beat count at acceptance
  assign col_end = (col == (stripe_last ? cols_last : cols_full) - 6'd1);
  assign row_end = (row == rows - 12'd1);
  assign beat_last = col_end & row_end;

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      col <= 6'd0;
      row <= 12'd0;
      stripe <= 6'd0;
      stripe_last <= (stripes == 6'd1);
    end else if (accept) begin
      col <= col + 6'd1;
      if (col_end) begin
        col <= 6'd0;
        row <= row + 12'd1;
      end
      if (beat_last) begin
        row <= 12'd0;
        stripe <= stripe + 6'd1;
        stripe_last <= (stripe + 6'd2 == stripes);
      end
    end
  end

  // stripe hold
  assign done_next = pass_start ? ~enable : done | (accept & beat_last & stripe_last);
  assign stripe_open_next = pass_start ? 1'b0 : (stripe_open | accept) & ~(accept & beat_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b1;
      stripe_open <= 1'b0;
      tready <= 1'b0;
    end else begin
      done <= done_next;
      stripe_open <= stripe_open_next;
      tready <= enable & ~done_next & ~spare_valid_next & (stripe_open_next | stripe_allow);
    end
  end

  // framing check
  always_ff @(posedge clk) begin
    if (rst | error_clear) begin
      frame_error <= 1'b0;
    end else if (accept & (tlast ^ beat_last)) begin
      frame_error <= 1'b1;
    end
  end

endmodule
