module sealskin_ofe #(
  parameter int AVG_TAPS = 5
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

endmodule
