source flow/config.tcl

set placed_path $flow_dir/scan.odb
if {[info exists ::env(CHECK_DB)]} {
  set placed_path $::env(CHECK_DB)
}
set floorplan_path $flow_dir/floorplan.odb
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
  set floorplan_path $::env(CHECK_FLOORPLAN_DB)
}

# a miss listed in signoff/pending under its key is reported as open, not passed
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*([^\s#:]+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}

set failures 0
proc judge {ok message {key {}}} {
  if {$ok} {
    puts "ok    $message"
  } elseif {$key ne {} && $key in $::pending} {
    puts "open  $message (pending: $key)"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}
proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# flow settings against the targets
judge [expr {$core_utilization == 0.47}] "floorplan utilization setting $core_utilization"
judge [expr {$aspect_ratio == 2.0}] "outline aspect setting $aspect_ratio"
judge [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}] \
  "signal layers $min_routing_layer to $max_routing_layer"
set channel [open signoff/sealskin_ofe.limits.toml]
set limits [read $channel]
close $channel
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer
judge [expr {$max_routing_layer eq $limit_layer}] "top signal layer $max_routing_layer within the limit $limit_layer"
judge [expr {$scan_chain_count == 16 && $scan_balance == 0.10}] "scan setting $scan_chain_count chains within [expr {$scan_balance * 100}]%"

# utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc area_um2 {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}
set used 0.0
foreach inst [$floorplan_block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set used [expr {$used + [area_um2 [$inst getBBox]]}]
}
set utilization [expr {$used / [area_um2 [$floorplan_block getCoreArea]]}]
judge [near $utilization $core_utilization 0.005] [format "utilization at the floorplan %.2f%%" [expr {100.0 * $utilization}]]

read_db $placed_path
set block [ord::get_db_block]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
judge [near [expr {$die_width / $die_height}] $aspect_ratio 0.002] [format "outline %.3f x %.3f um, 2:1 with the long edge south" $die_width $die_height]

# macros
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set window [find_macros fakeregfile_128x64 {^u_window\.u_bank[01][01]_(lo|hi)\.u_macro$}]
set average [find_macros fakeram7_64x256 {^u_average\.u_ram_(even|odd)\.u_macro$}]
set macros [concat $window $average]
set all_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend all_macros $inst
  }
}
judge [expr {[llength $window] == 8 && [llength $average] == 2 && [llength $all_macros] == 10}] \
  "macros found by name: [llength $window] window, [llength $average] averaging, [llength $all_macros] in all"

foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name fixed ([$inst getPlacementStatus])"
  judge [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
    && [$box yMax] <= [$core yMax]}] "$name inside the core"
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
      judge 0 "$name overlaps [$other getName]"
    }
  }
}

# window pairs face each other across the pin channel, lo mirrored
foreach inst $window {
  regexp {u_bank([01])([01])_(lo|hi)} [$inst getName] -> row_parity column_parity half
  set expected [expr {$half eq "lo" ? "MY" : "R0"}]
  judge [expr {[$inst getOrient] eq $expected}] "[$inst getName] orientation [$inst getOrient], planned $expected"
  dict set bank_box $row_parity$column_parity $half [$inst getBBox]
}
dict for {bank halves} $bank_box {
  set lo [dict get $halves lo]
  set hi [dict get $halves hi]
  set gap [um [expr {[$hi xMin] - [$lo xMax]}]]
  judge [expr {[$lo yMin] == [$hi yMin] && [near $gap $window_pin_channel 1.0]}] \
    [format "bank %s pair faces a %.2f um pin channel" $bank $gap]
}
foreach column {0 1} {
  set lower [dict get $bank_box 0$column lo]
  set upper [dict get $bank_box 1$column lo]
  judge [expr {[$lower xMin] == [$upper xMin] && [$lower yMax] < [$upper yMin]}] "window column $column stacks row parity 0 below 1"
}
set left [dict get $bank_box 00 hi]
set right [dict get $bank_box 01 lo]
judge [expr {[$left xMax] < [$right xMin]}] "window pair columns leave the crossbar between them"

# averaging macros along the north edge at the east end, pins west
set even [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $average] 0]
set odd [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $average] 1]
foreach inst $average {
  judge [expr {[$inst getOrient] eq "R0"}] "[$inst getName] orientation [$inst getOrient], pins west"
  judge [expr {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] < $macro_y_grid}] "[$inst getName] on the north edge"
}
judge [expr {[um [expr {[$core xMax] - [[$odd getBBox] xMax]}]] < 1.0 && [[$even getBBox] xMax] < [[$odd getBBox] xMin] \
  && [[$even getBBox] yMin] == [[$odd getBBox] yMin]}] "averaging macros side by side at the east end"

# keep-outs: no row and no cell within the halo of a macro
set halo [expr {round($macro_row_halo * $dbu) - 1}]
set intruders 0
foreach inst $all_macros {
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    if {[overlap [corners [$row getBBox]] $keep_out]} {
      incr intruders
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    if {[overlap [corners [$cell getBBox]] $keep_out]} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "macro keep-outs of $macro_row_halo um hold no row or cell ($intruders found)"

# pins
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set south_names [south_pin_order $interface_doc]
judge [expr {[llength $south_names] == $south_pin_count}] "south order lists [llength $south_names] pins"
set previous -1
set misplaced {}
set centers {}
foreach name $south_names {
  set box [pin_box $name]
  if {![llength $box]} {
    lappend misplaced "$name missing"
    continue
  }
  lassign $box layer x0 y0 x1 y1
  set center [expr {($x0 + $x1) / 2}]
  if {$y0 != [$die yMin] || $layer ne $south_pin_layer} {
    lappend misplaced "$name not on the south edge in $south_pin_layer"
  } elseif {$center <= $previous} {
    lappend misplaced "$name out of order"
  }
  set previous $center
  lappend centers [um $center]
}
judge [expr {![llength $misplaced]}] "south edge holds the DMA order from west to east [lrange $misplaced 0 4]"
set result_first [lsearch -exact $south_names {m_axis_out_tdata[0]}]
set wide 0
for {set index 1} {$index < [llength $centers]} {incr index} {
  if {$index == $result_first} {
    continue
  }
  set step [expr {[lindex $centers $index] - [lindex $centers [expr {$index - 1}]]}]
  if {![near $step $south_pin_pitch 0.05]} {
    incr wide
  }
}
judge [expr {$wide == 0}] "south pins at about $south_pin_pitch um pitch ($wide steps off)"
judge [expr {[lindex $centers 0] < 5.0 && $die_width - [lindex $centers end] < 5.0}] \
  "stream inputs packed from the west end, results at the east end"

set stray {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_box $name] layer x0 y0 x1 y1
  if {$name in $south_names} {
    continue
  }
  if {$layer ne $west_pin_layer || $x0 != [$die xMin]} {
    lappend stray $name
  }
}
judge [expr {![llength $stray]}] "AHB-Lite, clocks, resets and scan on the west edge in $west_pin_layer [lrange $stray 0 4]"

# layers
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        lappend high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        lappend high [$net getName]
      }
    }
  }
}
judge [expr {![llength $high]}] "nothing routed above $limit_supply_layer [lsort -unique $high]"
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
judge [expr {[lsort -unique $supply_layers] eq $limit_supply_layer}] "supply pins on [lsort -unique $supply_layers]"

# scan
set plain 0
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    incr plain
  } elseif {[regexp {^SDFH} $master]} {
    lappend flops $inst
  }
}
judge [expr {$plain == 0 && [llength $flops] > 0}] "every flop is a scan flop ([llength $flops] scan, $plain plain)"
# the scan enable tree and the chains, lockup latches included, are held by scripts/check_scan.tcl

# clock gating: a flop counts as gated when its clock comes from an integrated clock gate
set gated 0
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      incr gated
      break
    }
  }
}
set gated_pct [expr {100.0 * $gated / max(1, [llength $flops])}]
judge [expr {$gated_pct >= 90.0}] [format "%.1f%% of flops behind clock gates (at least 90%%)" $gated_pct]

if {$failures} {
  puts "check_floorplan: $failures failed on $placed_path"
  exit 1
}
puts "check_floorplan: all passed on $placed_path"
