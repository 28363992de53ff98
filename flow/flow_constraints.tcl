# functional constraints with scan_en left free
# The flow times the shift paths in the functional mode too, so that they get hold repair and
# scan_en gets a buffer tree. Sign-off holds scan_en by case analysis in each mode. Its input
# delay is zero here because the shift mode gives it 2.5 ns of a 10 ns cycle, and a functional
# budget would only make repair chase the 9,603 scan-enable pins.
# The hold exceptions between clk and hclk are left out as well. In the shift mode both clocks
# come from one tester clock in phase, so the paths between them need hold repair like any other.
proc read_flow_constraints {} {
  set channel [open constraints/sealskin_ofe_func.sdc]
  set pattern {^set_false_path -hold -from \[get_clocks h?clk\] -to \[get_clocks h?clk\]$}
  set dropped [regsub -all -line $pattern [read $channel] {} constraints]
  close $channel
  if {$dropped != 2} {
    error "expected the two hold exceptions between clk and hclk, found $dropped"
  }
  set file $::flow_dir/flow_constraints.sdc
  set channel [open $file w]
  puts -nonewline $channel $constraints
  close $channel
  read_sdc $file
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
}
