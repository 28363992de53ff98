source flow/config.tcl
set_thread_count $thread_count

# slow corner for setup, fast corner for hold
define_corners slow fast
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [concat [cell_libs SS {L R SL}] [macro_views lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat [cell_libs FF {L R SL}] [macro_views lib]] {
  read_liberty -corner fast $lib
}
read_db $flow_dir/resize.odb
read_sdc constraints/sealskin_ofe_func.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_SL}
set block [ord::get_db_block]

# the macros' clock pins leave the tree builder, which would give them a macro tree of their own
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend macro_clock_pins [list $inst [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "macro clock pins held out of the tree: [llength $macro_clock_pins]"

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# each macro joins the nearest leaf net of its own ungated tree, never one behind a clock gate
proc leaf_net_near {x y clock_root} {
  set best NULL
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "clkbuf*" [$inst getName]] && ![string match "*clk*buf*" [$inst getName]]} {
      continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || ![regexp "^clknet_leaf_\\d+_${clock_root}(_regs)?\$" [$output getName]]} {
      continue
    }
    set sinks 0
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $output
    }
  }
  return $best
}
foreach entry $macro_clock_pins {
  lassign $entry inst pin root
  set iterm [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  set net [leaf_net_near [$pin_box xMin] [$pin_box yMin] $root]
  if {$net eq "NULL"} {
    set net [$block findNet $root]
  }
  $iterm connect $net
  puts "[$inst getName]/$pin on [$net getName]"
}

set ::clock_tree_built 1
read_sdc constraints/sealskin_ofe_func.sdc
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1 -include_internal_latency

# setup, then hold at the fast corner with a margin against the sign-off extraction
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin 15 -allow_setup_violations -max_buffer_percent 10
detailed_placement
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
