`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int COMPARED = 128;

  // chain_length, chain_inverts, LONGEST and load_chains come from the traced netlist
  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST + COMPARED;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire s_axis_cur_tready;
  wire s_axis_ref_tready;
  wire [63:0] m_axis_out_tdata;
  wire m_axis_out_tlast;
  wire m_axis_out_tvalid;

  // both clocks at 100 MHz in phase, as the tester runs shift
  always #5 begin
    clk = ~clk;
    hclk = ~hclk;
  end

  sealskin_ofe dut (
    .clk (clk), .rst_n (1'b0), .hclk (hclk), .ahb_hresetn (1'b0),
    .ahb_hsel (1'b0), .ahb_haddr (12'd0), .ahb_htrans (2'd0), .ahb_hwrite (1'b0),
    .ahb_hsize (3'd2), .ahb_hwdata (32'd0), .ahb_hready (1'b1),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hrdata (ahb_hrdata), .ahb_hresp (ahb_hresp),
    .s_axis_cur_tdata (128'd0), .s_axis_cur_tlast (1'b0), .s_axis_cur_tvalid (1'b0),
    .s_axis_cur_tready (s_axis_cur_tready),
    .s_axis_ref_tdata (128'd0), .s_axis_ref_tlast (1'b0), .s_axis_ref_tvalid (1'b0),
    .s_axis_ref_tready (s_axis_ref_tready),
    .m_axis_out_tdata (m_axis_out_tdata), .m_axis_out_tlast (m_axis_out_tlast),
    .m_axis_out_tvalid (m_axis_out_tvalid), .m_axis_out_tready (1'b0),
    .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  reg [CYCLES:1] sent [CHAINS];
  reg [31:0] state [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;
  int shortest;
  int longest;
  reg expected;

  // The bit sampled in cycle m left scan_in in cycle m - length. Sampling and driving both
  // happen at the falling edge, clear of the rising edge that shifts.
  initial begin
    load_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > chain_length[chain]) begin
          // every SDFH on the way returns the complement of its SI, so odd chains invert
          expected = sent[chain][cycle - chain_length[chain]] ^ chain_inverts[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end

        // xorshift32
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    failed_chains = 0;
    shortest = chain_length[0];
    longest = chain_length[0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %0d, inverts %0d, %0d bits compared, %0d mismatches",
        chain, chain_length[chain], chain_inverts[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < COMPARED) begin
        failed_chains++;
      end
      shortest = chain_length[chain] < shortest ? chain_length[chain] : shortest;
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    if (failed_chains == 0) begin
      $display("ok scan_shift chains %0d lengths %0d..%0d", CHAINS, shortest, longest);
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains shifted wrong bits", failed_chains, CHAINS);
    end
    $finish;
  end
endmodule
