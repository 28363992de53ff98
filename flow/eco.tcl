source flow/config.tcl
set_thread_count $thread_count

define_corners slow fast
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [concat [cell_libs SS {L R SL}] [macro_views lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat [cell_libs FF {L R SL}] [macro_views lib]] {
  read_liberty -corner fast $lib
}
read_db $flow_dir/route.odb
set ::clock_tree_built 1
read_sdc constraints/sealskin_ofe_func.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set block [ord::get_db_block]

# extracted parasitics of the routed design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# only new and resized cells may move
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10000
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1} message]} {
  puts "hold repair stopped: $message"
}

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# wires of every net on a changed or moved cell are rerouted
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to reroute"
global_connect
global_route -end_incremental

detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set report $report_dir/eco_timing.rpt
sta::redirect_file_begin $report
puts "corners slow (SS) and fast (FF), constraints constraints/sealskin_ofe_func.sdc, extracted parasitics after the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
sta::redirect_file_end

write_db $flow_dir/eco.odb
