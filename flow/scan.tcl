source flow/config.tcl
set_thread_count $thread_count
read_libraries
read_db $flow_dir/place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# clock port behind a pin, through clock gates and buffers
proc clock_root {iterm} {
  set start [$iterm getNet]
  if {[info exists ::clock_of_net($start)]} {
    return $::clock_of_net($start)
  }
  set root none
  set net $start
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set ::clock_of_net($start) $root
  return $root
}

# flop whose QN feeds a net, through buffers and inverters
proc source_flop {net} {
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return NULL
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "only $flop_count scan flops"
}

foreach inst $flops {
  set clock($inst) [clock_root [$inst findITerm CLK]]
  if {$clock($inst) ni {clk hclk}} {
    error "[$inst getName] is clocked from '$clock($inst)', not from clk or hclk"
  }
  set position($inst) [center $inst]
}

# synchronizers, both stages
set first_stages {}
foreach inst $flops {
  if {[regexp {(^|\.)u_\w*sync\.meta_reg$} [$inst getName]]} {
    lappend first_stages $inst
    set first_stage($inst) 1
    set synchronizer($inst) 1
  }
}
foreach inst $flops {
  if {[source_flop [[$inst findITerm D] getNet]] in $first_stages} {
    set synchronizer($inst) 1
  }
}
puts "synchronizer flops: [array size synchronizer], first stages [llength $first_stages]"

proc by_y {a b} {
  lassign $::position($a) ax ay
  lassign $::position($b) bx by
  if {$ay != $by} {
    return [expr {$ay < $by ? -1 : 1}]
  }
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

proc by_x {a b} {
  lassign $::position($a) ax ay
  lassign $::position($b) bx by
  if {$ax != $bx} {
    return [expr {$ax < $bx ? -1 : 1}]
  }
  return [expr {$ay < $by ? -1 : ($ay > $by ? 1 : 0)}]
}

# The lower half of a group runs east and the upper half comes back west, so every chain
# begins and ends at the west edge, where the scan ports are.
proc snake {group} {
  set group [lsort -command by_y $group]
  set half [expr {[llength $group] / 2}]
  set lower [lsort -command by_x [lrange $group 0 [expr {$half - 1}]]]
  set upper [lsort -decreasing -command by_x [lrange $group $half end]]
  return [concat $lower $upper]
}

# A synchronizer flop may not end a chain, where the port buffer would load its output, and a
# first stage may not end an hclk run, where the lockup latch would. The nearest flop that is
# free to go there takes its place.
proc plain_last {order chain kind} {
  upvar #0 $kind excluded
  set end [expr {[llength $order] - 1}]
  set plain $end
  while {$plain >= 0 && [info exists excluded([lindex $order $plain])]} {
    incr plain -1
  }
  if {$plain < 0} {
    error "chain $chain has a run of synchronizer flops only"
  }
  if {$plain != $end} {
    set order [concat [lreplace $order $plain $plain] [list [lindex $order $plain]]]
  }
  return $order
}

# chain order
# Chains take bands of equal flop count from south to north. Within a band the hclk flops
# come first, so each chain crosses from hclk to clk at most once.
set flops [lsort -command by_y $flops]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set bus_side($chain) {}
  set core_side($chain) {}
  foreach inst [lrange $flops $first $last] {
    if {$clock($inst) eq "hclk"} {
      lappend bus_side($chain) $inst
    } else {
      lappend core_side($chain) $inst
    }
  }
}

# An hclk run of first stages alone takes the nearest free hclk flop of another band, which
# keeps the lockup latch off every first stage.
proc free_count {run} {
  set count 0
  foreach inst $run {
    if {![info exists ::first_stage($inst)]} {
      incr count
    }
  }
  return $count
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {![llength $bus_side($chain)] || ![llength $core_side($chain)] || [free_count $bus_side($chain)]} {
    continue
  }
  lassign $position([lindex $bus_side($chain) end]) x y
  set best {}
  for {set donor 0} {$donor < $scan_chain_count} {incr donor} {
    if {$donor == $chain || [free_count $bus_side($donor)] < 2} {
      continue
    }
    foreach inst $bus_side($donor) {
      if {[info exists first_stage($inst)]} {
        continue
      }
      lassign $position($inst) donor_x donor_y
      set distance [expr {abs($donor_x - $x) + abs($donor_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 2]} {
        set best [list $donor $inst $distance]
      }
    }
  }
  if {![llength $best]} {
    error "no free hclk flop for chain $chain"
  }
  lassign $best donor inst distance
  set index [lsearch -exact $bus_side($donor) $inst]
  set bus_side($donor) [lreplace $bus_side($donor) $index $index]
  lappend bus_side($chain) $inst
  puts [format "chain %d takes %s from chain %d, %.1f um away" $chain [$inst getName] $donor \
    $distance]
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set run [snake $bus_side($chain)]
  if {[llength $run] && [llength $core_side($chain)]} {
    set run [plain_last $run $chain first_stage]
  }
  set chain_order($chain) [plain_last [concat $run [snake $core_side($chain)]] $chain synchronizer]
}

# stitching
set hclk_net [[$block findBTerm hclk] getNet]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latches {}
set wire_total 0.0
set wire_longest 0.0

proc link_length {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set ::wire_total [expr {$::wire_total + $length}]
  set ::wire_longest [expr {max($::wire_longest, $length)}]
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set previous_clock ""
  set previous_position [pin_center $scan_in]

  foreach inst $chain_order($chain) {
    if {$previous_clock eq "hclk" && $clock($inst) eq "clk"} {
      # lockup latch, open while hclk is low, so the clk flop after it sees the hclk flop's
      # data half a cycle late and the crossing holds whatever the skew between the trees
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $latch_master $name]
      set output [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $hclk_net
      [$latch findITerm Q] connect $output
      lassign $previous_position x0 y0
      lassign $position($inst) x1 y1
      $latch setLocation [expr {round(($x0 + $x1) / 2.0 * $dbu)}] [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
      $latch setOrient R0
      $latch setPlacementStatus PLACED
      lappend latches $latch
      set previous $output
    } elseif {$previous_clock eq "clk" && $clock($inst) eq "hclk"} {
      error "chain $chain returns from clk to hclk at [$inst getName]"
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    link_length $previous_position $position($inst)
    set previous [[$inst findITerm QN] getNet]
    set previous_clock $clock($inst)
    set previous_position $position($inst)
  }

  # scan_out
  # The port buffer, or a new one where a tie cell drove the port, moves next to the last flop.
  # The long run to the west edge then loads the buffer and not the flop's functional QN net.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set source [driver $port_net]
  if {$source eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  set source_inst [$source getInst]
  set source_master [[$source_inst getMaster] getName]
  if {[string match BUF* $source_master]} {
    set buffer $source_inst
    [$buffer findITerm A] disconnect
  } elseif {[string match TIE* $source_master]} {
    $source disconnect
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
  } else {
    error "scan_out\[$chain\] is driven by $source_master"
  }
  [$buffer findITerm A] connect $previous
  lassign $previous_position x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setOrient R0
  $buffer setPlacementStatus PLACED
  link_length $previous_position [pin_center $scan_out]
}

# scan_in buffers
# Each scan input reaches its first flop through a buffer at the pin, as the functional
# inputs do.
set input_buffers 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  lassign [pin_center $scan_in] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setOrient R0
  $buffer setPlacementStatus PLACED
  incr input_buffers
}
puts "scan input buffers added: $input_buffers"

# Tie cells and repair buffers that only fed the constant scan outputs or the flops' own SI
# pins have no load left and go, buffers first since a chain of them drains one per pass.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set loaded 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend outputs $net
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}

# latches into rows
global_connect
detailed_placement
check_placement -verbose

# chain report
set channel [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set index 0
  set previous_clock ""
  foreach inst $chain_order($chain) {
    if {$previous_clock eq "hclk" && $clock($inst) eq "clk"} {
      puts $channel "$chain - scan_lockup_$chain hclk"
    }
    puts $channel "$chain $index [$inst getName] $clock($inst)"
    set previous_clock $clock($inst)
    incr index
  }
}
close $channel

# summary
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths [llength $chain_order($chain)]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chain lengths: $lengths"
puts [format "scan: chains %d, flops %d, length min %d max %d, lockup latches %d, cells removed %d" \
  $scan_chain_count $flop_count $shortest $longest [llength $latches] $removed]
puts [format "scan: SI wire estimate %.0f um in total, longest link %.1f um" $wire_total $wire_longest]
if {$longest > $shortest * (1.0 + $scan_balance)} {
  error "chain lengths $shortest to $longest are more than [expr {round($scan_balance * 100)}]% apart"
}

write_db $flow_dir/scan.odb
