source flow/config.tcl
source flow/flow_constraints.tcl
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
read_flow_constraints
read_spef $flow_dir/route.spef
source $flow_dir/cones.tcl

# Setup repair of the ECO's own logic by flavour swaps, which keep every footprint and so
# need no new routing. Release cells keep their masters; the release's setup ECO already
# chose them.
set setup_margin 60
set hold_guard 20

set report $report_dir/eco1_setup_timing.rpt
sta::redirect_file_begin $report
puts "corners slow (SS) and fast (FF), scan_en free, extracted parasitics before the swaps"
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
sta::redirect_file_end

foreach name $eco_new_registers {
  set is_new([string map {[ \\[ ] \\]} $name]) 1
}

proc is_new_cell {inst} {
  set name [$inst getName]
  return [expr {[string match eco1_* $name] || [info exists ::is_new($name)]}]
}

proc vt_twin {master flavour} {
  set name [regsub {_(L|R|SL)$} [$master getName] _$flavour]
  if {$name eq [$master getName]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

set swaps 0
foreach flavour {L SL} {
  # every pin is read before the first slack query, which frees the paths
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 2000 -endpoint_path_count 1] {
    lappend pins {*}[[$path_end path] pins]
  }
  set cells {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_new_cell $inst]} {
      dict set cells $inst [get_property $pin slack_min]
    }
  }
  dict for {inst hold_slack} $cells {
    set faster [vt_twin [$inst getMaster] $flavour]
    if {$faster eq "NULL" || $faster eq [$inst getMaster] || $hold_slack eq "" || $hold_slack < $hold_guard} {
      continue
    }
    $inst swapMaster $faster
    incr swaps
  }
}
puts "eco1_setup: $swaps new cells moved to a faster flavour"

sta::redirect_file_append_begin $report
puts "\nafter the swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
sta::redirect_file_end
report_worst_slack -max -digits 1

write_db $flow_dir/eco.odb
