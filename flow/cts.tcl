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

# each macro gets its own buffer, fed from an upper level of its register tree, so that it
# sees the clock ahead of the flops around it; that covers its 50 ps hold and helps the read
proc upper_net_near {x y clock_root} {
  set best NULL
  set best_distance 1e18
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![regexp "^clknet_\\d+_.*${clock_root}_regs\$" $name] || [string match "clknet_leaf_*" $name]} {
      continue
    }
    if {[string match "clknet_0_*" $name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
    }
  }
  return $best
}
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tap_index 0
set tapped {}
foreach entry $macro_clock_pins {
  lassign $entry inst pin root
  set iterm [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  if {![dict exists $tapped [$inst getName]]} {
    set source [upper_net_near [$pin_box xMin] [$pin_box yMin] $root]
    if {$source eq "NULL"} {
      set source [$block findNet $root]
    }
    set buffer [odb::dbInst_create $block $tap_master "macro_clock_tap_$tap_index"]
    set tap_net [odb::dbNet_create $block "macro_clock_tap_net_$tap_index"]
    $tap_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $tap_net
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    dict set tapped [$inst getName] $tap_net
    incr tap_index
    puts "[$inst getName] tapped from [$source getName]"
  }
  $iterm connect [dict get $tapped [$inst getName]]
}
detailed_placement

set ::clock_tree_built 1
read_sdc constraints/sealskin_ofe_func.sdc
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1 -include_internal_latency

# setup, then hold at the fast corner with a margin against the sign-off extraction
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10000
# a hold repair that runs out of buffers is reported, and the database is still written
if {[catch {repair_timing -hold -hold_margin 15 -allow_setup_violations -max_buffer_percent 10} message]} {
  puts "hold repair stopped: $message"
}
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
