source flow/config.tcl
source flow/flow_constraints.tcl
source flow/hold_margins.tcl
set_thread_count $thread_count

# optimize_mirroring visits nets of equal wire length in the order of their addresses, which
# after the repairs of flow/cts.tcl depend on thread timing. On a freshly read database the
# order repeats, as in flow/place_mirror.tcl.
define_corners slow fast
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [concat [cell_libs SS {L R SL}] [macro_views lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat [cell_libs FF {L R SL}] [macro_views lib]] {
  read_liberty -corner fast $lib
}
read_db $flow_dir/cts_legal.odb
set ::clock_tree_built 1
read_flow_constraints
apply_scan_input_hold_margin

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set report $report_dir/cts_timing.rpt
sta::redirect_file_begin $report
puts "corners slow (SS) and fast (FF), constraints constraints/sealskin_ofe_func.sdc, placement parasitics, propagated clocks"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
sta::redirect_file_end

write_db $flow_dir/cts.odb
