source flow/config.tcl
source flow/flow_constraints.tcl
set_thread_count $thread_count

# optimize_mirroring runs on a freshly read database, where the order in which it visits
# nets repeats (flow/place_mirror.tcl says why)
read_libraries
read_db $flow_dir/resize_legal.odb
read_flow_constraints

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $total}]
}

optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set report $report_dir/resize_timing.rpt
set channel [open $report w]
puts $channel "corner SS, constraints constraints/sealskin_ofe_func.sdc, placement parasitics, after repair_timing\n"
foreach clock {clk hclk} {
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [$path slack] * 1e12}]
  }
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts $channel [format "%-5s failing endpoints %6d  TNS %10.1f ps" $clock [llength $paths] $total]
}
puts $channel [format "worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $channel [format "SLVT share %.1f %% of core cells (cap 32)" [slvt_share]]
close $channel
sta::redirect_file_append_begin $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end

write_db $flow_dir/resize.odb
