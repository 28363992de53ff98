# functional constraints with scan_en left free
# The flow times the shift paths in the functional mode too, so that they get hold repair and
# scan_en gets a buffer tree. Sign-off holds scan_en by case analysis in each mode.
proc read_flow_constraints {} {
  read_sdc constraints/sealskin_ofe_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -max 355 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
}
