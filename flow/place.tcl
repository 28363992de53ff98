source flow/config.tcl
source flow/flow_constraints.tcl
set_thread_count $thread_count
read_libraries
read_db $flow_dir/pdn.odb

set step_start [clock seconds]
proc step_done {name} {
  puts [format "step %s took %d s" $name [expr {[clock seconds] - $::step_start}]]
  set ::step_start [clock seconds]
}

utl::teeStringBegin
read_flow_constraints
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line {not found|no valid objects} $sdc_messages]

source $platform_dir/setRC.tcl
# clock nets are estimated on M5, where the tree will run, in place of the platform's resistive average
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# global placement
# One timing-driven pass at 30% overflow keeps its repairs. Each pass repairs about 10,000 nets
# inside the placer, which is most of this stage's run time.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1 \
  -timing_driven_net_reweight_overflow {30}
step_done global_placement

# repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
# synthesis leaves one tie cell for each constant, which repair_design does not buffer
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_design -slew_margin 20 -cap_margin 10
global_connect
estimate_parasitics -placement
step_done repair_design

# placed timing at SS
set report $report_dir/place_timing.rpt
set channel [open $report w]
proc clock_slack {clock} {
  set worst 1e30
  set total 0.0
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total [llength $paths]]
}
puts $channel "corner SS, constraints constraints/sealskin_ofe_func.sdc, placement parasitics\n"
foreach clock {clk hclk} {
  lassign [clock_slack $clock] worst total count
  puts $channel [format "%-5s worst setup slack %8.1f ps  TNS %10.1f ps  endpoints %d" $clock $worst $total $count]
}
puts $channel ""
close $channel

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
set unconstrained 0
regexp {(\d+) unconstrained endpoint} $setup_messages -> unconstrained

set channel [open $report a]
puts $channel "unconstrained endpoints $unconstrained"
puts $channel "unmatched constraints $unmatched"
puts $channel $sdc_messages
puts $channel $setup_messages
close $channel
sta::redirect_file_append_begin $report
report_tns
report_wns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -to [get_clocks hclk] -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
step_done timing_report

# detailed placement
detailed_placement
check_placement -verbose
step_done detailed_placement

write_db $flow_dir/place_legal.odb
