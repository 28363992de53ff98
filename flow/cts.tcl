source flow/config.tcl
source flow/flow_constraints.tcl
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
read_flow_constraints

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_SL}
set block [ord::get_db_block]
set db [ord::get_db]

# macro clock pins
# They leave the tree builder, which would give them a macro tree of their own, and are
# tapped from the finished tree further down.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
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

# clock gate cloning
# The RTL has one gate per stage enable, up to 2,070 registers each. Each gate is split into
# clones that drive at most clock_gate_fanout registers of one placement cluster directly,
# so every gated register sits one gate delay below the common tree.
proc split_by_location {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis 1
  if {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0]} {
    set axis 2
  }
  set sorted [lsort -integer -index $axis $sinks]
  set low_parts [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $low_parts / $parts))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
    [split_by_location [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

set clock_gate_fanout 24
set clone_master [$db findMaster ICGx4_ASAP7_75t_L]
set clone_count 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set parts [expr {([llength $sinks] + $clock_gate_fanout - 1) / $clock_gate_fanout}]
  set index 0
  foreach cluster [split_by_location $sinks $parts] {
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    if {$index == 0} {
      $gate swapMaster $clone_master
      $gate setLocation $x $y
      incr index
      continue
    }
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block $clone_master $name]
    set clone_net [odb::dbNet_create $block "${name}_gclk"]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
    incr clone_count
  }
}
puts "clock gates: [llength $gates], clones added: $clone_count"
global_connect
detailed_placement

# each enable now fans out to every clone of its gate
estimate_parasitics -placement
repair_design
detailed_placement

# common tree over the gates and the ungated registers
# Only the root nets are listed, so the gated nets keep their single clone driver.
clock_tree_synthesis -clk_nets {clk hclk} -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -no_insertion_delay
set_propagated_clock [all_clocks]

# ungated registers
# They share the leaf nets with the gate clones and would see the clock one gate delay
# early, so each leaf's group of them is moved behind a buffer of its own.
set tree_nets {}
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]] || [$net getName] in {clk hclk}} {
    lappend tree_nets $net
  }
}
set group_index 0
foreach net $tree_nets {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    if {![regexp {^(SDF|DFF|DLL|DHL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend pins $pin
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $pins] == 0} {
    continue
  }
  set location [list [expr {$sum_x / [llength $pins] / 1000.0}] [expr {$sum_y / [llength $pins] / 1000.0}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -load_pins $pins -location $location \
    -buffer_name ungated_clock_buffer_$group_index -net_name ungated_clock_net_$group_index
  incr group_index
}
puts "ungated register groups: $group_index"

# macro clock taps
# Each macro gets a buffer at its clock pin, fed from the nearest net that drives the tree's
# leaf buffers, so it sees the clock about one buffer ahead of the gated registers around it.
# That covers part of its 50 ps hold and gives the read path the difference.
proc leaf_feed_near {x y root} {
  set best NULL
  set best_distance 1e18
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp "^clknet_\\d+_\\d+__leaf_${root}\$" [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
    }
  }
  return $best
}

set tap_master [$db findMaster BUFx4_ASAP7_75t_L]
set tap_index 0
set tapped {}
foreach entry $macro_clock_pins {
  lassign $entry inst pin root
  set iterm [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  if {![dict exists $tapped [$inst getName]]} {
    set source [leaf_feed_near [$pin_box xMin] [$pin_box yMin] $root]
    if {$source eq "NULL"} {
      error "no leaf feed net of $root near [$inst getName]"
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
global_connect
detailed_placement

set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
write_db $flow_dir/cts_tree.odb

# setup, then hold at the fast corner with a margin against the sign-off extraction
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10000
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 5} message]} {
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
