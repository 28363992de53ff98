module ofe_gather (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    pass_start,
  input  logic                    pass_flow,
  input  logic [5:0]              stripes,
  input  logic [5:0]              cols_last,
  input  logic [10:0]             height,

  input  logic                    cur_head_valid,
  input  logic [127:0]            cur_head_data,
  output logic                    cur_pop,

  input  logic                    queue_pop,
  output logic                    queue_valid,
  output logic [59:0]             queue_c1,
  output logic [59:0]             queue_c2,
  output logic signed [9:0]       queue_ex,
  output logic signed [9:0]       queue_ey,

  output logic signed [9:0]       offset_x0,
  output logic signed [9:0]       offset_y0,
  output logic signed [9:0]       offset_x1,
  output logic signed [9:0]       offset_y1,
  output logic                    stripe_ready,

  output logic [3:0][6:0]         read_address,
  output logic [3:0]              read_enable_lo,
  output logic [3:0]              read_enable_hi,
  input  logic [3:0][63:0]        read_data_lo,
  input  logic [3:0][63:0]        read_data_hi,
  output logic                    admit_row_last,
  output logic                    admit_stripe_last,
  input  logic [11:0]             rows_ready,
  input  logic                    fill_odd,
  input  logic                    fill_write,
  output logic [23:0]             clamp_count
);

  localparam int QUEUE_DEPTH = 10;

  // admission and counters
  logic        admit;
  logic        active;
  logic [5:0]  column;
  logic [10:0] row;
  logic [5:0]  stripe;
  logic [5:0]  column_final;
  logic [10:0] row_final;
  logic [5:0]  stripe_final;
  logic        column_last;
  logic        row_last;
  logic        stripe_last;
  logic        stripe_begin;
  logic [11:0] need;
  logic        rows_ok;
  logic        rows_ok_next;
  logic        next_odd;
  logic [3:0]  pending;
  logic [3:0]  pending_next;
  logic        room;
  logic [7:1]  valid;

  // stage clocks
  logic        g1_clock;
  logic        g2_clock;
  logic        g3_clock;
  logic        g4_clock;
  logic        g5_clock;
  logic        g6_clock;
  logic        g7_clock;
  logic        offset0_clock;
  logic        offset1_clock;

  // g1
  logic [59:0]        g1_c1;
  logic signed [15:0] g1_dx;
  logic signed [15:0] g1_dy;
  logic signed [9:0]  g1_ox;
  logic signed [9:0]  g1_oy;
  logic [5:0]         g1_column6;
  logic [5:0]         g1_column7;
  logic [3:0]         g1_row6;
  logic [3:0]         g1_row7;
  logic signed [16:0] sample_x;
  logic signed [16:0] sample_y;
  logic signed [9:0]  ex;
  logic signed [9:0]  ey;
  logic [5:0]         column_near;
  logic [5:0]         column_far;
  logic [3:0]         row_near;
  logic [3:0]         row_far;
  logic [3:0]         bank_row [4];
  logic [5:0]         bank_column [4];
  logic               clamp_hit;
  logic               count_clock;

  // g2
  logic [3:0]         g2_select;
  logic               g2_row_odd;
  logic               g2_column_odd;
  logic [5:0]         g2_fraction_x;
  logic [5:0]         g2_fraction_y;
  logic [59:0]        g2_c1;
  logic signed [9:0]  g2_ex;
  logic signed [9:0]  g2_ey;

  // g3
  logic [3:0]         g3_select;
  logic               g3_row_odd;
  logic               g3_column_odd;
  logic [5:0]         g3_fraction_x;
  logic [5:0]         g3_fraction_y;
  logic [59:0]        g3_c1;
  logic signed [9:0]  g3_ex;
  logic signed [9:0]  g3_ey;
  logic [59:0]        bank_data [4];

  // g4
  logic [59:0]        g4_bank [4];
  logic               g4_row_odd;
  logic               g4_column_odd;
  logic [5:0]         g4_fraction_x;
  logic [5:0]         g4_fraction_y;
  logic [59:0]        g4_c1;
  logic signed [9:0]  g4_ex;
  logic signed [9:0]  g4_ey;

  // g5 to g7
  logic [59:0]        g5_corner00;
  logic [59:0]        g5_corner10;
  logic [59:0]        g5_corner01;
  logic [59:0]        g5_corner11;
  logic [5:0]         g5_fraction_x [5];
  logic [5:0]         g5_fraction_y;
  logic [59:0]        g5_c1;
  logic signed [9:0]  g5_ex;
  logic signed [9:0]  g5_ey;
  logic [59:0]        g6_c1;
  logic signed [9:0]  g6_ex;
  logic signed [9:0]  g6_ey;
  logic [59:0]        g7_c1;
  logic signed [9:0]  g7_ex;
  logic signed [9:0]  g7_ey;
  logic [59:0]        c2;

  // queue
  logic [3:0]         write_pointer;
  logic [3:0]         read_pointer;
  logic [3:0]         queue_count;
  logic [3:0]         queue_count_next;
  logic               queue_write;
  logic [59:0]        entry_c1 [QUEUE_DEPTH];
  logic [59:0]        entry_c2 [QUEUE_DEPTH];
  logic signed [9:0]  entry_ex [QUEUE_DEPTH];
  logic signed [9:0]  entry_ey [QUEUE_DEPTH];

  // checks only
  logic [7:1]         admit_trace;
  logic [3:1]         stage_row_last;
  logic [3:1]         stage_stripe_last;
  logic               recent_row_end;
  logic               recent_stripe_end;
  logic [4:0]         oldest_row;
  logic [4:0]         fill_distance;

  // stripe geometry
  always_ff @(posedge clk) begin
    stripe_final <= stripes - 6'd1;
    row_final <= height - 11'd1;
    column_final <= stripe_last ? cols_last - 6'd1 : 6'd51;
  end

  assign column_last = (column == column_final);
  assign row_last = (row == row_final);
  assign stripe_last = (stripe == stripe_final);

  // admission
  assign admit = cur_head_valid & pass_flow & active & rows_ok & room;
  assign cur_pop = admit;
  assign admit_row_last = admit & column_last;
  assign admit_stripe_last = admit & column_last & row_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      column <= '0;
      row <= '0;
      stripe <= '0;
      need <= 12'd13;
      stripe_begin <= 1'b0;
    end else if (pass_start) begin
      active <= 1'b1;
      column <= '0;
      row <= '0;
      stripe <= '0;
      need <= 12'd13;
      stripe_begin <= 1'b1;
    end else if (admit) begin
      stripe_begin <= admit_stripe_last;
      if (column_last) begin
        column <= '0;
        if (row_last) begin
          row <= '0;
          need <= 12'd13;
          stripe <= stripe + 6'd1;
          active <= ~stripe_last;
        end else begin
          row <= row + 11'd1;
          need <= need + 12'd1;
        end
      end else begin
        column <= column + 6'd1;
      end
    end
  end

  // rows_ok looks one cycle back at the window, which only delays an admission
  assign next_odd = stripe[0] ^ admit_stripe_last;

  always_comb begin
    if (pass_start) begin
      rows_ok_next = 1'b0;
    end else if (admit_row_last) begin
      rows_ok_next = (fill_odd == next_odd) & (rows_ready > need);
    end else begin
      rows_ok_next = (fill_odd == next_odd) & (rows_ready >= need);
    end
  end

  always_comb begin
    pending_next = pending;
    if (admit & ~queue_pop) begin
      pending_next = pending + 4'd1;
    end
    if (~admit & queue_pop) begin
      pending_next = pending - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_ok <= 1'b0;
      stripe_ready <= 1'b0;
      pending <= '0;
      room <= 1'b1;
      valid <= '0;
    end else begin
      rows_ok <= rows_ok_next;
      stripe_ready <= ~pass_start & ~admit & stripe_begin & active & rows_ok_next;
      pending <= pending_next;
      room <= (pending_next < 4'(QUEUE_DEPTH));
      valid <= {valid[6:1], admit};
    end
  end

  // stripe offsets by stripe parity
  ofe_clock_gate u_offset0_gate (
    .clk         (clk),
    .enable      ((admit & stripe_begin & ~stripe[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (offset0_clock)
  );

  ofe_clock_gate u_offset1_gate (
    .clk         (clk),
    .enable      ((admit & stripe_begin & stripe[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (offset1_clock)
  );

  always_ff @(posedge offset0_clock) begin
    offset_x0 <= cur_head_data[101:92];
    offset_y0 <= cur_head_data[111:102];
  end

  always_ff @(posedge offset1_clock) begin
    offset_x1 <= cur_head_data[101:92];
    offset_y1 <= cur_head_data[111:102];
  end

  // g1 port register copy
  ofe_clock_gate u_g1_gate (
    .clk         (clk),
    .enable      (admit | rst),
    .test_enable (scan_en),
    .gated_clk   (g1_clock)
  );

  always_ff @(posedge g1_clock) begin
    g1_c1 <= cur_head_data[59:0];
    g1_dx <= cur_head_data[75:60];
    g1_dy <= cur_head_data[91:76];
    g1_ox <= cur_head_data[101:92];
    g1_oy <= cur_head_data[111:102];
    g1_column6 <= column + 6'd6;
    g1_column7 <= column + 6'd7;
    g1_row6 <= row[3:0] + 4'd6;
    g1_row7 <= row[3:0] + 4'd7;
  end

  // g1 relative sample, clamp and window position
  assign sample_x = {g1_dx[15], g1_dx} - {g1_ox[9], g1_ox, 6'd0};
  assign sample_y = {g1_dy[15], g1_dy} - {g1_oy[9], g1_oy, 6'd0};

  always_comb begin
    if (sample_x > 17'sd383) begin
      ex = 10'sd383;
    end else if (sample_x < -17'sd384) begin
      ex = -10'sd384;
    end else begin
      ex = sample_x[9:0];
    end
    if (sample_y > 17'sd383) begin
      ey = 10'sd383;
    end else if (sample_y < -17'sd384) begin
      ey = -10'sd384;
    end else begin
      ey = sample_y[9:0];
    end
  end

  // clamp count
  // The count is cleared only by a pass's start, never by rst, so the register file can
  // still load a finished pass's count after a core reset, and its gate leaves rst out.
  assign clamp_hit = (sample_x > 17'sd383) | (sample_x < -17'sd384) | (sample_y > 17'sd383) | (sample_y < -17'sd384);

  ofe_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (pass_start | (valid[1] & clamp_hit)),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (pass_start) begin
      clamp_count <= '0;
    end else begin
      clamp_count <= clamp_count + 24'd1;
    end
  end

  // u and u + 1 (window columns), j and j + 1 modulo 16 (window rows)
  assign column_near = g1_column6 + {{2{ex[9]}}, ex[9:6]};
  assign column_far = g1_column7 + {{2{ex[9]}}, ex[9:6]};
  assign row_near = g1_row6 + ey[9:6];
  assign row_far = g1_row7 + ey[9:6];

  // the even bank of a pair takes whichever of the two rows or columns is even
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_row[bank] = bank[1] ? row_near : row_far;
      bank_column[bank] = bank[0] ? column_near : column_far;
    end
  end

  // g2 bank addresses
  ofe_clock_gate u_g2_gate (
    .clk         (clk),
    .enable      (valid[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (g2_clock)
  );

  always_ff @(posedge g2_clock) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_address[bank] <= {bank_row[bank][2:1], bank_column[bank][5:1]};
      g2_select[bank] <= bank_row[bank][3];
    end
    g2_row_odd <= row_near[0];
    g2_column_odd <= column_near[0];
    g2_fraction_x <= ex[5:0];
    g2_fraction_y <= ey[5:0];
    g2_c1 <= g1_c1;
    g2_ex <= ex;
    g2_ey <= ey;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_lo <= '0;
      read_enable_hi <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        read_enable_lo[bank] <= valid[1] & ~bank_row[bank][3];
        read_enable_hi[bank] <= valid[1] & bank_row[bank][3];
      end
    end
  end

  // g3 macro read
  ofe_clock_gate u_g3_gate (
    .clk         (clk),
    .enable      (valid[2] | rst),
    .test_enable (scan_en),
    .gated_clk   (g3_clock)
  );

  always_ff @(posedge g3_clock) begin
    g3_select <= g2_select;
    g3_row_odd <= g2_row_odd;
    g3_column_odd <= g2_column_odd;
    g3_fraction_x <= g2_fraction_x;
    g3_fraction_y <= g2_fraction_y;
    g3_c1 <= g2_c1;
    g3_ex <= g2_ex;
    g3_ey <= g2_ey;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_data[bank] = g3_select[bank] ? read_data_hi[bank][59:0] : read_data_lo[bank][59:0];
    end
  end

  ofe_clock_gate u_g4_gate (
    .clk         (clk),
    .enable      (valid[3] | rst),
    .test_enable (scan_en),
    .gated_clk   (g4_clock)
  );

  always_ff @(posedge g4_clock) begin
    for (int bank = 0; bank < 4; bank++) begin
      g4_bank[bank] <= bank_data[bank];
    end
    g4_row_odd <= g3_row_odd;
    g4_column_odd <= g3_column_odd;
    g4_fraction_x <= g3_fraction_x;
    g4_fraction_y <= g3_fraction_y;
    g4_c1 <= g3_c1;
    g4_ex <= g3_ex;
    g4_ey <= g3_ey;
  end

  // g4 crossbar, bank index {row parity, column parity}
  ofe_clock_gate u_g5_gate (
    .clk         (clk),
    .enable      (valid[4] | rst),
    .test_enable (scan_en),
    .gated_clk   (g5_clock)
  );

  always_ff @(posedge g5_clock) begin
    g5_corner00 <= g4_bank[{g4_row_odd, g4_column_odd}];
    g5_corner10 <= g4_bank[{g4_row_odd, ~g4_column_odd}];
    g5_corner01 <= g4_bank[{~g4_row_odd, g4_column_odd}];
    g5_corner11 <= g4_bank[{~g4_row_odd, ~g4_column_odd}];
    g5_fraction_y <= g4_fraction_y;
    g5_c1 <= g4_c1;
    g5_ex <= g4_ex;
    g5_ey <= g4_ey;
  end

  // one copy of the horizontal fraction per coefficient, kept apart so that
  // synthesis does not merge them back into one high-fanout flop
  for (genvar k = 0; k < 5; k++) begin : g_fraction_x
    (* keep *)
    always_ff @(posedge g5_clock) begin
      g5_fraction_x[k] <= g4_fraction_x;
    end
  end

  // g5 to g7 interpolation
  ofe_interp u_interp (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .g5_valid   (valid[5]),
    .g6_valid   (valid[6]),
    .corner00   (g5_corner00),
    .corner10   (g5_corner10),
    .corner01   (g5_corner01),
    .corner11   (g5_corner11),
    .fraction_x (g5_fraction_x),
    .fraction_y (g5_fraction_y),
    .c2         (c2)
  );

  ofe_clock_gate u_g6_gate (
    .clk         (clk),
    .enable      (valid[5] | rst),
    .test_enable (scan_en),
    .gated_clk   (g6_clock)
  );

  always_ff @(posedge g6_clock) begin
    g6_c1 <= g5_c1;
    g6_ex <= g5_ex;
    g6_ey <= g5_ey;
  end

  ofe_clock_gate u_g7_gate (
    .clk         (clk),
    .enable      (valid[6] | rst),
    .test_enable (scan_en),
    .gated_clk   (g7_clock)
  );

  always_ff @(posedge g7_clock) begin
    g7_c1 <= g6_c1;
    g7_ex <= g6_ex;
    g7_ey <= g6_ey;
  end

  // output queue
  assign queue_write = valid[7];

  always_comb begin
    queue_count_next = queue_count;
    if (queue_write & ~queue_pop) begin
      queue_count_next = queue_count + 4'd1;
    end
    if (~queue_write & queue_pop) begin
      queue_count_next = queue_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      queue_valid <= 1'b0;
    end else begin
      if (queue_write) begin
        write_pointer <= (write_pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (queue_pop) begin
        read_pointer <= (read_pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      queue_count <= queue_count_next;
      queue_valid <= (queue_count_next != 4'd0);
    end
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic              entry_clock;

    ofe_clock_gate u_gate (
      .clk         (clk),
      .enable      ((queue_write & (write_pointer == 4'(index))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [59:0]       stored_c1;
    logic [59:0]       stored_c2;
    logic signed [9:0] stored_ex;
    logic signed [9:0] stored_ey;

    always_ff @(posedge entry_clock) begin
      stored_c1 <= g7_c1;
      stored_c2 <= c2;
      stored_ex <= g7_ex;
      stored_ey <= g7_ey;
    end

    assign entry_c1[index] = stored_c1;
    assign entry_c2[index] = stored_c2;
    assign entry_ex[index] = stored_ex;
    assign entry_ey[index] = stored_ey;
  end

  assign queue_c1 = entry_c1[read_pointer];
  assign queue_c2 = entry_c2[read_pointer];
  assign queue_ex = entry_ex[read_pointer];
  assign queue_ey = entry_ey[read_pointer];

  // checks
  assign recent_row_end = |(valid[3:1] & stage_row_last);
  assign recent_stripe_end = |(valid[3:1] & stage_stripe_last);
  assign oldest_row = row[4:0] - {4'd0, recent_row_end};
  assign fill_distance = rows_ready[4:0] - oldest_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_trace <= '0;
    end else begin
      admit_trace <= {admit_trace[6:1], admit};
    end
    stage_row_last <= {stage_row_last[2:1], column_last};
    stage_stripe_last <= {stage_stripe_last[2:1], column_last & row_last};
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (queue_write == admit_trace[7])
        else $error("gather latency is not 8 cycles");
      assert (!queue_pop || queue_valid)
        else $error("queue popped while empty");
      assert (!queue_write || queue_count < 4'(QUEUE_DEPTH) || queue_pop)
        else $error("queue overflow");
      assert (!(fill_write && active && pass_flow) || (!recent_stripe_end && fill_odd == stripe[0] && fill_distance < 5'd16))
        else $error("fill write to a window row that a pixel can still read");
    end
  end

endmodule
