module sealskin_ofe #(
  parameter int AVG_TAPS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         ahb_hresetn,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic [127:0] s_axis_cur_tdata,
  input  logic         s_axis_cur_tlast,
  input  logic         s_axis_cur_tvalid,
  output logic         s_axis_cur_tready,

  input  logic [127:0] s_axis_ref_tdata,
  input  logic         s_axis_ref_tlast,
  input  logic         s_axis_ref_tvalid,
  output logic         s_axis_ref_tready,

  output logic [63:0]  m_axis_out_tdata,
  output logic         m_axis_out_tlast,
  output logic         m_axis_out_tvalid,
  input  logic         m_axis_out_tready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic rst;

  logic start_req;
  logic cfg_flow;
  logic [10:0] cfg_width;
  logic [10:0] cfg_height;
  logic [4:0] cfg_shift;
  logic [23:0] cfg_lambda;
  logic core_idle;
  logic core_ack;
  logic core_reset_flag;
  logic core_error_cur;
  logic core_error_ref;
  logic error_clear;

  logic pass_start;
  logic pass_flow;
  logic [4:0] build_shift;
  logic [23:0] lambda;
  logic [5:0] stripes;
  logic [5:0] cols_last;
  logic [10:0] height;
  logic pass_running;
  logic [11:0] ref_rows;

  logic advance_build;
  logic advance_average;
  logic advance_solve;
  logic advance_polyexp;
  logic entry_valid;
  ofe_pkg::tag_t entry_tag;
  logic queue_pop;
  logic seq_cur_pop;
  logic entry_stripe_ready;
  logic out_push;
  logic [1:0] out_occupancy;

  logic cur_head_valid;
  logic [127:0] cur_head_data;
  logic cur_pop;
  logic cur_stripe_allow;
  logic cur_error;
  logic ref_head_valid;
  logic [127:0] ref_head_data;
  logic ref_pop;
  logic ref_error;

  logic gather_cur_pop;
  logic queue_valid;
  logic [59:0] queue_c1;
  logic [59:0] queue_c2;
  logic signed [9:0] queue_ex;
  logic signed [9:0] queue_ey;
  logic signed [9:0] offset_x0;
  logic signed [9:0] offset_y0;
  logic signed [9:0] offset_x1;
  logic signed [9:0] offset_y1;
  logic stripe_ready;
  logic [3:0][6:0] window_read_address;
  logic [3:0] window_read_enable_lo;
  logic [3:0] window_read_enable_hi;
  logic [3:0][63:0] window_read_data_lo;
  logic [3:0][63:0] window_read_data_hi;
  logic admit_row_last;
  logic admit_stripe_last;
  logic [11:0] rows_ready;
  logic fill_odd;
  logic fill_write;
  logic [23:0] clamp_count;

  logic build_valid;
  ofe_pkg::tag_t build_tag;
  logic [63:0] build_fields;
  logic build_busy;

  logic average_in_valid;
  ofe_pkg::tag_t average_in_tag;
  logic average_valid;
  ofe_pkg::tag_t average_tag;
  logic [79:0] average_fields;
  logic [39:0] average_luma;
  logic average_busy;

  logic polyexp_pre_emit;
  logic polyexp_last_emit;
  logic [59:0] polyexp_coeffs;
  logic polyexp_last;
  logic polyexp_busy;

  logic solve_pre_emit;
  logic solve_last_emit;
  logic [31:0] solve_flow;
  logic solve_last;
  logic solve_busy;

  logic [63:0] result_data;
  logic result_last;

  // resets
  ofe_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // register file
  ofe_regs u_regs (
    .hclk            (hclk),
    .ahb_hresetn     (ahb_hresetn),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .start_req       (start_req),
    .cfg_flow        (cfg_flow),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_shift       (cfg_shift),
    .cfg_lambda      (cfg_lambda),
    .core_idle       (core_idle),
    .core_ack        (core_ack),
    .core_reset_flag (core_reset_flag),
    .core_error_cur  (core_error_cur),
    .core_error_ref  (core_error_ref),
    .core_clamp_count (clamp_count)
  );

  // sequencer
  ofe_sequencer u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .start_req          (start_req),
    .cfg_flow           (cfg_flow),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_shift          (cfg_shift),
    .cfg_lambda         (cfg_lambda),
    .core_idle          (core_idle),
    .core_ack           (core_ack),
    .core_reset_flag    (core_reset_flag),
    .core_error_cur     (core_error_cur),
    .core_error_ref     (core_error_ref),
    .cur_error          (cur_error),
    .ref_error          (ref_error),
    .error_clear        (error_clear),
    .pass_start         (pass_start),
    .pass_flow          (pass_flow),
    .build_shift        (build_shift),
    .lambda             (lambda),
    .stripes            (stripes),
    .cols_last          (cols_last),
    .height             (height),
    .pass_running       (pass_running),
    .advance_build      (advance_build),
    .advance_average    (advance_average),
    .advance_solve      (advance_solve),
    .advance_polyexp    (advance_polyexp),
    .entry_valid        (entry_valid),
    .entry_tag          (entry_tag),
    .queue_pop          (queue_pop),
    .cur_pop            (seq_cur_pop),
    .queue_valid        (queue_valid),
    .cur_head_valid     (cur_head_valid),
    .flow_pre_emit      (solve_pre_emit),
    .flow_last_emit     (solve_last_emit),
    .flow_busy          (build_busy | average_busy | solve_busy),
    .exp_pre_emit       (polyexp_pre_emit),
    .exp_last_emit      (polyexp_last_emit),
    .exp_busy           (average_busy | polyexp_busy),
    .out_occupancy      (out_occupancy),
    .out_push           (out_push),
    .entry_stripe_ready (entry_stripe_ready)
  );

  // input streams
  assign ref_rows = {1'b0, height} + 12'd12;
  assign cur_pop = pass_flow ? gather_cur_pop : seq_cur_pop;
  assign cur_stripe_allow = pass_flow ? stripe_ready : entry_stripe_ready;

  ofe_stream_in u_stream_cur (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tdata        (s_axis_cur_tdata),
    .tlast        (s_axis_cur_tlast),
    .tvalid       (s_axis_cur_tvalid),
    .tready       (s_axis_cur_tready),
    .pass_start   (pass_start),
    .enable       (pass_running),
    .stripes      (stripes),
    .cols_full    (6'd52),
    .cols_last    (cols_last),
    .rows         ({1'b0, height}),
    .head_valid   (cur_head_valid),
    .head_data    (cur_head_data),
    .pop          (cur_pop),
    .stripe_allow (cur_stripe_allow),
    .error_clear  (error_clear),
    .frame_error  (cur_error)
  );

  ofe_stream_in u_stream_ref (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tdata        (s_axis_ref_tdata),
    .tlast        (s_axis_ref_tlast),
    .tvalid       (s_axis_ref_tvalid),
    .tready       (s_axis_ref_tready),
    .pass_start   (pass_start),
    .enable       (pass_running & pass_flow),
    .stripes      (stripes),
    .cols_full    (6'd32),
    .cols_last    (6'd32),
    .rows         (ref_rows),
    .head_valid   (ref_head_valid),
    .head_data    (ref_head_data),
    .pop          (ref_pop),
    .stripe_allow (1'b1),
    .error_clear  (error_clear),
    .frame_error  (ref_error)
  );

  // gather and window
  ofe_gather u_gather (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_flow      (pass_flow),
    .stripes        (stripes),
    .cols_last      (cols_last),
    .height         (height),
    .cur_head_valid (cur_head_valid & pass_flow),
    .cur_head_data  (cur_head_data),
    .cur_pop        (gather_cur_pop),
    .queue_pop      (queue_pop),
    .queue_valid    (queue_valid),
    .queue_c1       (queue_c1),
    .queue_c2       (queue_c2),
    .queue_ex       (queue_ex),
    .queue_ey       (queue_ey),
    .offset_x0      (offset_x0),
    .offset_y0      (offset_y0),
    .offset_x1      (offset_x1),
    .offset_y1      (offset_y1),
    .stripe_ready      (stripe_ready),
    .read_address      (window_read_address),
    .read_enable_lo    (window_read_enable_lo),
    .read_enable_hi    (window_read_enable_hi),
    .read_data_lo      (window_read_data_lo),
    .read_data_hi      (window_read_data_hi),
    .admit_row_last    (admit_row_last),
    .admit_stripe_last (admit_stripe_last),
    .rows_ready        (rows_ready),
    .fill_odd          (fill_odd),
    .fill_write        (fill_write),
    .clamp_count       (clamp_count)
  );

  ofe_window u_window (
    .clk               (clk),
    .rst               (rst),
    .pass_start        (pass_start),
    .height            (height),
    .ref_head_valid    (ref_head_valid),
    .ref_head_data     (ref_head_data),
    .ref_pop           (ref_pop),
    .read_address      (window_read_address),
    .read_enable_lo    (window_read_enable_lo),
    .read_enable_hi    (window_read_enable_hi),
    .read_data_lo      (window_read_data_lo),
    .read_data_hi      (window_read_data_hi),
    .admit_row_last    (admit_row_last),
    .admit_stripe_last (admit_stripe_last),
    .rows_ready        (rows_ready),
    .fill_odd          (fill_odd),
    .fill_write        (fill_write)
  );

  // equation build
  ofe_build u_build (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .advance     (advance_build),
    .entry_valid (entry_valid & pass_flow),
    .entry_tag   (entry_tag),
    .c1          (queue_c1),
    .c2          (queue_c2),
    .ex          (queue_ex),
    .ey          (queue_ey),
    .shift       (build_shift),
    .out_valid   (build_valid),
    .out_tag     (build_tag),
    .out_fields  (build_fields),
    .busy        (build_busy)
  );

  // averaging, and luma rows of the expansion
  assign average_in_valid = pass_flow ? build_valid : entry_valid;
  assign average_in_tag = pass_flow ? build_tag : entry_tag;

  ofe_average #(
    .AVG_TAPS (AVG_TAPS)
  ) u_average (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .advance    (advance_average),
    .pass_flow  (pass_flow),
    .in_valid   (average_in_valid),
    .in_tag     (average_in_tag),
    .in_fields  (build_fields),
    .in_luma    (cur_head_data[7:0]),
    .out_valid  (average_valid),
    .out_tag    (average_tag),
    .out_fields (average_fields),
    .out_luma   (average_luma),
    .busy       (average_busy)
  );

  // expansion
  ofe_polyexp u_polyexp (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .advance    (advance_polyexp),
    .in_valid   (average_valid & ~pass_flow),
    .in_tag     (average_tag),
    .in_luma    (average_luma),
    .pre_emit   (polyexp_pre_emit),
    .last_emit  (polyexp_last_emit),
    .out_coeffs (polyexp_coeffs),
    .out_last   (polyexp_last),
    .busy       (polyexp_busy)
  );

  // solve
  ofe_solve u_solve (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .advance   (advance_solve),
    .in_valid  (average_valid & pass_flow),
    .in_tag    (average_tag),
    .in_fields (average_fields),
    .lambda    (lambda),
    .offset_x0 (offset_x0),
    .offset_y0 (offset_y0),
    .offset_x1 (offset_x1),
    .offset_y1 (offset_y1),
    .pre_emit  (solve_pre_emit),
    .last_emit (solve_last_emit),
    .out_flow  (solve_flow),
    .out_last  (solve_last),
    .busy      (solve_busy)
  );

  // result stream
  assign result_data = pass_flow ? {32'd0, solve_flow} : {4'd0, polyexp_coeffs};
  assign result_last = pass_flow ? solve_last : polyexp_last;

  ofe_stream_out u_stream_out (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (out_push),
    .push_data  (result_data),
    .push_last  (result_last),
    .occupancy  (out_occupancy),
    .tdata      (m_axis_out_tdata),
    .tlast      (m_axis_out_tlast),
    .tvalid     (m_axis_out_tvalid),
    .tready     (m_axis_out_tready)
  );

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
