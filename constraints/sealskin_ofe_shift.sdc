# times in ps, capacitance in fF

# clocks
# The tester drives both clocks at 100 MHz in phase, so paths between them are synchronous here.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view and take 10% either way on their own arcs.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl

# scan ports
# scan_en stays free, so the same mode times shift and the capture edge at tester speed.
set test_clock [at_mean_arrival clk]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$test_clock -max 2500 $scan_inputs
set_input_delay {*}$test_clock -min 0 $scan_inputs
set_output_delay {*}$test_clock -max 2500 $scan_outputs
set_output_delay {*}$test_clock -min 0 $scan_outputs

# streams on the south edge
set stream_inputs [get_ports {s_axis_cur_tdata* s_axis_cur_tlast s_axis_cur_tvalid
  s_axis_ref_tdata* s_axis_ref_tlast s_axis_ref_tvalid m_axis_out_tready}]
set stream_outputs [get_ports {s_axis_cur_tready s_axis_ref_tready
  m_axis_out_tdata* m_axis_out_tlast m_axis_out_tvalid}]
set_input_delay {*}$test_clock -max 355 $stream_inputs
set_input_delay {*}$test_clock -min 0 $stream_inputs
set_output_delay {*}$test_clock -max 400 $stream_outputs
set_output_delay {*}$test_clock -min 0 $stream_outputs

# AHB-Lite slave on the west edge
set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$bus_clock -max 1250 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 1250 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# core reset
# rst_n is asynchronous and enters a two-flop synchronizer. Its wire is held to one functional
# clk period, as in the functional mode, and it has no hold relation to clk.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
