# functional constraints with scan_en left free
# The flow times the shift paths in the functional mode too, so that they get hold repair and
# scan_en gets a buffer tree. Sign-off holds scan_en by case analysis in each mode. Its input
# delay is zero here because the shift mode gives it 2.5 ns of a 10 ns cycle, and a functional
# budget would only make repair chase the 9,603 scan-enable pins.
proc read_flow_constraints {} {
  read_sdc constraints/sealskin_ofe_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
}
