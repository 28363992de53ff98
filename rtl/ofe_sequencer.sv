module ofe_sequencer (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              start_req,
  input  logic              cfg_flow,
  input  logic [10:0]       cfg_width,
  input  logic [10:0]       cfg_height,
  input  logic [4:0]        cfg_shift,
  input  logic [23:0]       cfg_lambda,

  output logic              core_idle,
  output logic              core_ack,
  output logic              core_reset_flag,
  output logic              core_error_cur,
  output logic              core_error_ref,
  input  logic              cur_error,
  input  logic              ref_error,
  output logic              error_clear,

  output logic              pass_start,
  output logic              pass_flow,
  output logic [4:0]        build_shift,
  output logic [23:0]       lambda,
  output logic [5:0]        stripes,
  output logic [5:0]        cols_last,
  output logic [10:0]       height,
  output logic              pass_running,

  output logic              advance_build,
  output logic              advance_average,
  output logic              advance_solve,
  output logic              advance_polyexp,
  output logic              entry_valid,
  output ofe_pkg::tag_t     entry_tag,
  output logic              queue_pop,
  output logic              cur_pop,
  input  logic              queue_valid,
  input  logic              cur_head_valid,
  input  logic              flow_pre_emit,
  input  logic              flow_last_emit,
  input  logic              flow_busy,
  input  logic              exp_pre_emit,
  input  logic              exp_last_emit,
  input  logic              exp_busy,
  input  logic [1:0]        out_occupancy,
  output logic              out_push,
  output logic              entry_stripe_ready
);

  typedef enum logic [2:0] {
    RESET,
    IDLE,
    WAIT1,
    WAIT2,
    ACK,
    RUN
  } state_t;

  state_t      state;
  logic        start_seen;
  logic        capture;
  logic        capture_clk;
  logic        with_pass;
  logic [10:0] width;
  logic [5:0]  stripes_minus1;
  logic [6:0]  width_sixteenths;
  logic [5:0]  quotient;
  logic [10:0] full_columns;

  logic        advance;
  logic        advance_next;
  logic        pre_emit;
  logic        last_emit;
  logic        path_busy;
  logic        source_valid;
  logic        pending_entry;
  logic        stripe_wait;
  logic        work;
  logic        push_now;
  logic        last_next;
  logic [2:0]  room_check;
  logic        pass_end;

  logic [5:0]  col;
  logic [11:0] row;
  logic [5:0]  stripe;
  logic        row_first;
  logic        row_emit;
  logic        drain;
  logic        drain_last;
  logic        stripe_last;
  logic        entries_done;
  logic [5:0]  col_end_value;
  logic        col_end;
  logic        col_near_end;
  logic        row_step;
  logic        stripe_step;

  ofe_sync u_start_sync (
    .clk (clk),
    .d   (start_req),
    .q   (start_seen)
  );

  // start handshake
  assign capture = (state == IDLE) & start_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RESET;
      core_idle <= 1'b0;
      core_ack <= 1'b0;
      core_reset_flag <= 1'b1;
      with_pass <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      case (state)
        RESET: begin
          if (start_seen) begin
            with_pass <= 1'b0;
            state <= WAIT1;
          end else begin
            core_idle <= 1'b1;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start_seen) begin
            core_idle <= 1'b0;
            core_reset_flag <= 1'b0;
            with_pass <= 1'b1;
            state <= WAIT1;
          end
        end
        WAIT1: begin
          state <= WAIT2;
        end
        WAIT2: begin
          core_ack <= 1'b1;
          pass_start <= with_pass;
          state <= ACK;
        end
        ACK: begin
          if (!start_seen) begin
            core_ack <= 1'b0;
            state <= RUN;
          end
        end
        RUN: begin
          if (!pass_running) begin
            core_idle <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= RESET;
        end
      endcase
    end
  end

  // configuration capture
  ofe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    pass_flow <= cfg_flow;
    build_shift <= cfg_shift;
    lambda <= cfg_lambda;
    height <= cfg_height;
    width <= cfg_width;
  end

  // pass geometry
  // floor(m / 3) is taken as (m * 43) >> 7, which is exact for m below 128.
  assign width_sixteenths = 7'((width - 11'd1) >> 4);
  assign quotient = 6'(({6'd0, width_sixteenths} * 13'd43) >> 7);
  assign full_columns = {stripes_minus1, 5'd0} + {1'b0, stripes_minus1, 4'd0};

  always_ff @(posedge clk) begin
    if (state == WAIT1) begin
      stripes_minus1 <= quotient;
    end
    if (state == WAIT2) begin
      stripes <= stripes_minus1 + 6'd1;
      cols_last <= 6'(width - full_columns + 11'd4);
    end
  end

  // entry position
  assign col_end_value = stripe_last ? cols_last - 6'd1 : 6'd51;
  assign col_end = (col == col_end_value);
  assign col_near_end = col_end | (col == col_end_value - 6'd1);
  assign row_step = entry_valid & col_end;
  assign stripe_step = row_step & drain_last;

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      col <= 6'd0;
      row <= 12'd0;
      stripe <= 6'd0;
      row_first <= 1'b1;
      row_emit <= 1'b0;
      drain <= 1'b0;
      drain_last <= 1'b0;
      stripe_last <= (stripes == 6'd1) & ~rst;
      entries_done <= rst;
    end else if (entry_valid) begin
      col <= col + 6'd1;
      if (col_end) begin
        col <= 6'd0;
        row <= row + 12'd1;
        row_first <= 1'b0;
        row_emit <= row_emit | ~row_first;
        drain <= drain | (row + 12'd1 == {1'b0, height});
        drain_last <= drain;
      end
      if (stripe_step) begin
        row <= 12'd0;
        stripe <= stripe + 6'd1;
        row_first <= 1'b1;
        row_emit <= 1'b0;
        drain <= 1'b0;
        drain_last <= 1'b0;
        stripe_last <= (stripe + 6'd2 == stripes);
        entries_done <= stripe_last;
      end
    end
  end

  assign entry_tag.drain = drain;
  assign entry_tag.first = row_first;
  assign entry_tag.col = col;
  assign entry_tag.emit = row_emit & (col[5:2] != 4'd0);
  assign entry_tag.last = drain_last & col_end;
  assign entry_tag.odd = stripe[0];

  // the next stripe's first beat may be taken two entries early, since it
  // needs two cycles to reach the frame-1 head.
  assign entry_stripe_ready = (row_first & ~drain & (col == 6'd0)) | (drain_last & col_near_end);

  // entries and pops
  assign source_valid = pass_flow ? queue_valid : cur_head_valid;
  assign pending_entry = pass_running & ~entries_done & (drain | source_valid);
  assign entry_valid = advance & pending_entry;
  assign queue_pop = entry_valid & ~drain & pass_flow;
  assign cur_pop = entry_valid & ~drain & ~pass_flow;

  // pipeline advance
  assign pre_emit = pass_flow ? flow_pre_emit : exp_pre_emit;
  assign last_emit = pass_flow ? flow_last_emit : exp_last_emit;
  assign path_busy = pass_flow ? flow_busy : exp_busy;
  // in an expansion pass the pipeline keeps moving while it waits for a
  // stripe's first beat. A stopped pipeline would let the skid buffer fill
  // and drop tready for one cycle inside the stripe.
  assign stripe_wait = pass_running & ~entries_done & ~pass_flow & entry_stripe_ready;
  assign work = pending_entry | path_busy | stripe_wait;
  assign push_now = advance & last_emit;
  assign last_next = advance ? pre_emit : last_emit;
  assign room_check = {1'b0, out_occupancy} + {2'd0, push_now} + {2'd0, last_next};
  assign advance_next = work & (room_check <= 3'd3);
  assign out_push = push_now;

  // one copy here and one per unit, kept apart so that synthesis does not
  // merge them back into one high-fanout flop
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      advance_build <= 1'b0;
    end else begin
      advance_build <= advance_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      advance_average <= 1'b0;
    end else begin
      advance_average <= advance_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      advance_solve <= 1'b0;
    end else begin
      advance_solve <= advance_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      advance_polyexp <= 1'b0;
    end else begin
      advance_polyexp <= advance_next;
    end
  end

  // pass end
  assign pass_end = entries_done & ~path_busy & (out_occupancy == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_running <= 1'b0;
    end else if ((state == WAIT2) & with_pass) begin
      pass_running <= 1'b1;
    end else if (pass_end & ~pass_start) begin
      pass_running <= 1'b0;
    end
  end

  // framing flags
  // Both copies clear on the edge that drops idle, two cycles ahead of the acknowledge, so the
  // register file sees them low before it sees the acknowledge of the pass they belong to.
  assign error_clear = capture;

  always_ff @(posedge clk) begin
    if (rst | capture) begin
      core_error_cur <= 1'b0;
      core_error_ref <= 1'b0;
    end else begin
      core_error_cur <= cur_error;
      core_error_ref <= ref_error;
    end
  end

endmodule
