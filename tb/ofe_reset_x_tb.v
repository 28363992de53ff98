`timescale 1ns/1ps
module ofe_reset_x_tb;
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg ahb_hresetn = 1'b0;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire s_axis_cur_tready;
  wire s_axis_ref_tready;
  wire [63:0] m_axis_out_tdata;
  wire m_axis_out_tlast;
  wire m_axis_out_tvalid;
  wire [15:0] scan_out;
  integer failures = 0;
  integer cycle;
  reg skip_reset;

  always #0.4445 clk = ~clk;
  always #1.25 hclk = ~hclk;

  sealskin_ofe dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .ahb_hresetn (ahb_hresetn),
    .ahb_hsel (1'b0), .ahb_haddr (12'd0), .ahb_htrans (2'd0), .ahb_hwrite (1'b0),
    .ahb_hsize (3'd2), .ahb_hwdata (32'd0), .ahb_hready (1'b1),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hrdata (ahb_hrdata), .ahb_hresp (ahb_hresp),
    .s_axis_cur_tdata (128'd0), .s_axis_cur_tlast (1'b0), .s_axis_cur_tvalid (1'b1),
    .s_axis_cur_tready (s_axis_cur_tready),
    .s_axis_ref_tdata (128'd0), .s_axis_ref_tlast (1'b0), .s_axis_ref_tvalid (1'b1),
    .s_axis_ref_tready (s_axis_ref_tready),
    .m_axis_out_tdata (m_axis_out_tdata), .m_axis_out_tlast (m_axis_out_tlast),
    .m_axis_out_tvalid (m_axis_out_tvalid), .m_axis_out_tready (1'b1),
    .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  // control outputs must be known in every cycle after the resets have acted
  task check_controls;
    begin
      if (^{s_axis_cur_tready, s_axis_ref_tready, m_axis_out_tvalid, ahb_hreadyout, ahb_hresp} === 1'bx) begin
        $display("XCHECK FAIL at %0t: cur_tready=%b ref_tready=%b out_tvalid=%b hreadyout=%b hresp=%b",
          $time, s_axis_cur_tready, s_axis_ref_tready, m_axis_out_tvalid, ahb_hreadyout, ahb_hresp);
        failures = failures + 1;
      end
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("no_reset");
    if (skip_reset) begin
      rst_n = 1'b1;
      ahb_hresetn = 1'b1;
    end
    repeat (8) @(posedge hclk);
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    repeat (4) @(posedge clk);
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls;
    end
    if (failures == 0) begin
      $display("XCHECK PASS: control outputs known for 200 cycles after reset");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", failures);
    end
    $finish;
  end
endmodule
