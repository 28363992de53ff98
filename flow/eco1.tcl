source flow/config.tcl
set_thread_count $thread_count
read_libraries

set release_db build/flow/final.odb
if {[info exists ::env(RELEASE_DB)]} {
  set release_db $::env(RELEASE_DB)
}
read_db $release_db
source $flow_dir/cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set clock_gate_fanout 16
set clock_gate_span 40.0

# the database keeps the netlist's escaped brackets inside names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# clock port behind a pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return none
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# nets that carry one signal through buffers, the source net first
proc buffered_nets {net} {
  set result [list $net]
  for {set index 0} {$index < [llength $result]} {incr index} {
    foreach iterm [loads [lindex $result $index]] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend result $output
        }
      }
    }
  }
  return $result
}

# the copy of a signal whose driver lies nearest a point
proc nearest_net {nets point} {
  set best NULL
  set best_distance 0
  foreach net $nets {
    set source [driver $net]
    if {$source eq "NULL"} {
      set here [port_center [lindex [$net getBTerms] 0]]
    } else {
      set here [center [$source getInst]]
    }
    set length [distance $here $point]
    if {$best eq "NULL" || $length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  return $best
}

proc port_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc touch {net} {
  if {$net ne "NULL"} {
    set ::touched([$net getName]) 1
  }
}

# routing state before the edits
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# boundary signals of the cones in the release database
foreach entry $eco_boundary {
  lassign $entry net_name kind source pin
  if {$kind eq "register"} {
    set inst [$block findInst [db_name $source]]
    if {$inst eq "NULL"} {
      error "register $source of the release is not in $release_db"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [db_name "eco1_$net_name"]]
      $iterm connect $net
    }
    set anchor($net_name) [center $inst]
  } elseif {$kind eq "port"} {
    set bterm [$block findBTerm $source]
    set net [$bterm getNet]
    set anchor($net_name) [port_center $bterm]
  } else {
    error "boundary net $net_name is a $kind, which this stage does not connect"
  }
  set boundary_nets($net_name) [buffered_nets $net]
}

# new cells
set new_insts {}
set new_registers {}
set new_gates {}
foreach entry $eco_cells {
  lassign $entry name master_name connections
  if {$name in $eco_new_registers} {
    if {![string match DFFHQN* $master_name]} {
      error "new register $name is a $master_name"
    }
    set master $scan_master
    lappend new_registers $name
    set inst_name [db_name $name]
  } elseif {[string match ICG* $master_name]} {
    set master $gate_master
    lappend new_gates $name
    set inst_name [db_name $name]
  } else {
    set master [$db findMaster $master_name]
    set inst_name [db_name "eco1_$name"]
  }
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    error "$inst_name is already in the release database"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  set inst_of($name) $inst
  set is_new($inst) 1
  lappend new_insts $inst
  set pins_of($inst) $connections
}

# internal nets, one per new net name; output ports become the port buffers' inputs
foreach inst $new_insts {
  foreach {pin net_name} $pins_of($inst) {
    if {$pin eq "CLK" && [$inst getName] in $new_gates} {
      continue
    }
    if {[info exists boundary_nets($net_name)]} {
      lappend boundary_pins($net_name) [list $inst $pin]
      continue
    }
    if {![info exists internal($net_name)]} {
      set internal($net_name) [odb::dbNet_create $block [db_name "eco1_$net_name"]]
    }
    [$inst findITerm $pin] connect $internal($net_name)
  }
}

# the new cones drive the existing output port buffers
set released_nets {}
foreach port $eco_outputs {
  set bterm [$block findBTerm $port]
  set source [driver [$bterm getNet]]
  if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
    error "$port has no port buffer in $release_db"
  }
  set buffer [$source getInst]
  set input [$buffer findITerm A]
  lappend released_nets [$input getNet]
  $input disconnect
  if {![info exists internal($port)]} {
    error "$port has no new driver"
  }
  $input connect $internal($port)
  set anchor($port) [center $buffer]
  touch $internal($port)
}

# first places: each new cell at the mean of its neighbours, the release's cells held
set neighbours [dict create]
foreach net_name [array names internal] {
  set members {}
  set points {}
  foreach iterm [$internal($net_name) getITerms] {
    set inst [$iterm getInst]
    if {[info exists is_new($inst)]} {
      lappend members $inst
    } else {
      lappend points [center $inst]
    }
  }
  foreach inst $members {
    foreach other $members {
      if {$other ne $inst} {
        dict lappend neighbours $inst [list inst $other]
      }
    }
    foreach point $points {
      dict lappend neighbours $inst [list point $point]
    }
  }
}
foreach net_name [array names boundary_pins] {
  foreach pin_entry $boundary_pins($net_name) {
    dict lappend neighbours [lindex $pin_entry 0] [list point $anchor($net_name)]
  }
}
set sum_x 0
set sum_y 0
set anchors [array names anchor]
foreach name $anchors {
  incr sum_x [lindex $anchor($name) 0]
  incr sum_y [lindex $anchor($name) 1]
}
foreach inst $new_insts {
  set place($inst) [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
}
for {set round 0} {$round < 60} {incr round} {
  foreach inst $new_insts {
    if {![dict exists $neighbours $inst]} {
      continue
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach item [dict get $neighbours $inst] {
      lassign $item kind value
      if {$kind eq "inst"} {
        set value $place($value)
      }
      set x [expr {$x + [lindex $value 0]}]
      set y [expr {$y + [lindex $value 1]}]
      incr count
    }
    set place($inst) [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
  }
}

# boundary pins join the copy of their signal nearest them
foreach net_name [array names boundary_pins] {
  foreach pin_entry $boundary_pins($net_name) {
    lassign $pin_entry inst pin
    set net [nearest_net $boundary_nets($net_name) $place($inst)]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

proc legalize {movable} {
  foreach inst $movable {
    set free($inst) 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists free($inst)]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

foreach inst $new_insts {
  set box [[$inst getMaster] getWidth]
  lassign $place($inst) x y
  $inst setLocation [expr {$x - $box / 2}] $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}
global_connect
legalize $new_insts

# clock gates
# The release's clock stage splits every gate into ICGx5 clones of at most 16 registers
# whose sinks lie within 40 um of half perimeter; the new gates follow the same rule.
proc span {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc split_by_location {sinks parts} {
  if {$parts <= 1} {
    if {[llength $sinks] < 2 || [span $sinks] <= $::clock_gate_span * $::dbu} {
      return [list $sinks]
    }
    set parts 2
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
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

set clones {}
set all_gates {}
foreach name $new_gates {
  set gate $inst_of($name)
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set sinks {}
  foreach iterm [loads $gated_net] {
    lassign [center [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
  set parts [expr {([llength $sinks] + $clock_gate_fanout - 1) / $clock_gate_fanout}]
  set index 0
  foreach cluster [split_by_location $sinks $parts] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $gate_master "${name}_clone_$index"]
      set clone_net [odb::dbNet_create $block "eco1_${name}_clone_${index}_gclk"]
      $clone_net setSigType CLOCK
      foreach pin {ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      lappend clones $clone
      lappend new_insts $clone
      set is_new($clone) 1
    }
    $clone setLocation [expr {$x - [[$clone getMaster] getWidth] / 2}] $y
    $clone setPlacementStatus PLACED
    set domain_of($clone) [dict get [concat {*}$eco_clock_roots] $name]
    lappend all_gates $clone
    incr index
  }
}
global_connect
legalize $all_gates
puts "eco1: clock gates [llength $new_gates], clones added [llength $clones]"

# Each gate joins the leaf net of the nearest release gate of its own tree, one level below
# the common tree as the release's gates are.
set release_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![info exists is_new($inst)]} {
    lappend release_gates [list $inst [clock_root [$inst findITerm CLK]] [center $inst]]
  }
}
foreach gate $all_gates {
  set best {}
  foreach entry $release_gates {
    lassign $entry inst root point
    if {$root ne $domain_of($gate)} {
      continue
    }
    set length [distance $point [center $gate]]
    if {![llength $best] || $length < [lindex $best 1]} {
      set best [list $inst $length]
    }
  }
  if {![llength $best]} {
    error "no clock gate of $domain_of($gate) in $release_db"
  }
  set leaf [[[lindex $best 0] findITerm CLK] getNet]
  [$gate findITerm CLK] connect $leaf
  touch $leaf
  puts [format "eco1: %s joins %s of %s, %.1f um from %s" [$gate getName] [$leaf getName] $domain_of($gate) \
    [expr {[lindex $best 1] / double($dbu)}] [[lindex $best 0] getName]]
}

# scan
# Each new flop goes into a chain just ahead of the nearest release flop of its own clock,
# so an hclk flop lands in an hclk run ahead of its lockup latch and a clk flop after it.
set release_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists is_new($inst)]} {
    lappend release_flops [list $inst [clock_root [$inst findITerm CLK]] [center $inst]]
  }
}
foreach name $new_registers {
  set flop $inst_of($name)
  set domain [clock_root [$flop findITerm CLK]]
  set best {}
  foreach entry $release_flops {
    lassign $entry inst root point
    if {$root ne $domain} {
      continue
    }
    set length [distance $point [center $flop]]
    if {![llength $best] || $length < [lindex $best 1]} {
      set best [list $inst $length]
    }
  }
  if {![llength $best]} {
    error "no scan flop of $domain for $name"
  }
  set next [lindex $best 0]
  set next_input [$next findITerm SI]
  set chain_net [$next_input getNet]
  set output [[$flop findITerm QN] getNet]
  $next_input disconnect
  [$flop findITerm SI] connect $chain_net
  $next_input connect $output
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  touch $chain_net
  touch $output
  touch [[$next findITerm SE] getNet]
  puts [format "eco1: %s (%s) goes ahead of %s in the chain, %.1f um" $name $domain [$next getName] \
    [expr {[lindex $best 1] / double($dbu)}]]
}

# release gates left without a load
set removed {}
# nets go on the list by name, since one may come up again after it is gone
set work [lmap net $released_nets {$net getName}]
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] || [llength [loads $net]]} {
    continue
  }
  set source [driver $net]
  if {$source ne "NULL"} {
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set other [$iterm getNet]
        if {[llength [$other getBTerms]] || [llength [loads $other]]} {
          set used 1
        }
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal]} {
        lappend work [$input_net getName]
        touch $input_net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  unset -nocomplain touched([$net getName])
  odb::dbNet_destroy $net
}
set channel [open $report_dir/eco1_removed.txt w]
foreach name [lsort $removed] {
  puts $channel $name
}
close $channel
puts "eco1: [llength $new_insts] cells added, [llength $removed] release gates left without a load removed"

# the touched nets lose their wires and are routed again
set rerouted 0
foreach name [array names touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco1: [array size touched] nets touched, $rerouted of them had wires"
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt

write_db $flow_dir/placed.odb
detailed_route -output_drc $report_dir/eco1_drc.rpt -verbose 1
write_db $flow_dir/route.odb
