# flow-only hold margin on the scan inputs
# A scan input reaches the first register of its chain through the pin's buffer alone, so the
# path is short and its hold slack moves with the wiring more than a path through logic does.
# In R12 the routed extraction took about 25 ps from scan_in[14], which global-route repair had
# left at its 10 ps margin, and sign-off found -20.8 ps at SS in the shift mode. Repair after the
# tree and after global routing therefore sees these inputs 30 ps earlier than the sign-off
# constraints give them. Sign-off still uses the constraints' own minimum delay of zero.
set scan_input_hold_margin 30

proc apply_scan_input_hold_margin {} {
  set inputs [get_ports scan_in*]
  if {[llength $inputs] != 16} {
    error "expected 16 scan inputs, found [llength $inputs]"
  }
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::scan_input_hold_margin}] $inputs
}
