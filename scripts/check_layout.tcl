source flow/config.tcl
set_thread_count $thread_count

set final_path $flow_dir/final.odb
set failures 0
proc report_item {name ok figure {reason {}}} {
  if {$ok} {
    puts "ok $name $figure"
  } else {
    puts "FAIL $name $figure ($reason)"
    incr ::failures
  }
}
proc finish {} {
  if {$::failures} {
    puts "check_layout: $::failures failed on $::final_path"
    exit 1
  }
  puts "check_layout: all passed on $::final_path"
  exit 0
}

set items {slvt_share clock_gated_share utilization pins window_read_nets clock_latency clock_skew macro_clock_arrival}
if {![file exists $final_path]} {
  foreach item $items {
    report_item $item 0 - "no database at $final_path"
  }
  finish
}

set library_problem {}
if {[catch read_libraries message]} {
  set library_problem "libraries: $message"
}
read_db $final_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_flop {inst} {
  regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]
}

# cell census
set cell_count 0
set slvt_count 0
set cell_area 0.0
set macro_area 0.0
set unplaced {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
  if {[is_flop $inst]} {
    lappend flops $inst
  }
}

# slvt share
set slvt_share [expr {100.0 * $slvt_count / max(1, $cell_count)}]
report_item slvt_share [expr {$cell_count > 0 && $slvt_share <= 32.0}] \
  [format "%.1f%%, %d of %d logic cells on _SL masters" $slvt_share $slvt_count $cell_count] \
  "above the 32% limit"

# clock network, walked from a clock pin back through buffers, inverters and clock gates
set clock_nets {}
proc clock_drivers {net} {
  set masters {}
  while {$net ne "NULL" && [llength $masters] < 64} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      set port [lindex [$net getBTerms] 0]
      dict set ::clock_nets [$net getName] [expr {$port eq "" ? "" : [$port getName]}]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    dict set ::clock_nets [$net getName] "[$inst getName]/[[$driver getMTerm] getName]"
    lappend masters $master
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $masters
}

# clock gating
set gated 0
foreach flop $flops {
  set clock_pin [$flop findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set masters [clock_drivers [$clock_pin getNet]]
  if {[regexp {^ICG} [lsearch -inline -not -regexp $masters {^(BUF|HB|INV|CKINV)}]]} {
    incr gated
  }
}
set gated_share [expr {100.0 * $gated / max(1, [llength $flops])}]
report_item clock_gated_share [expr {[llength $flops] > 0 && $gated_share >= 90.0}] \
  [format "%.1f%%, %d of %d flip-flops behind a clock gate" $gated_share $gated [llength $flops]] \
  "below the 90% target"

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cells_alone [expr {100.0 * $cell_area / $core_area}]
set figure [format "%.2f%% cells and macros, %.2f%% cells alone, core %.0f um2, 47%% planned at the floorplan" \
  $with_macros $cells_alone $core_area]
if {[llength $unplaced]} {
  report_item utilization 0 $figure "[llength $unplaced] instances unplaced, first [lindex $unplaced 0]"
} else {
  report_item utilization [expr {$with_macros <= 80.0}] $figure "above 80%"
}

# pins, south in the order of the interface document and the rest west
proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die [$block getDieArea]
set misplaced {}
if {[catch {south_pin_order $interface_doc} south_names]} {
  lappend misplaced $south_names
  set south_names {}
} elseif {[llength $south_names] != $south_pin_count} {
  lappend misplaced "$interface_doc lists [llength $south_names] south pins, not $south_pin_count"
}
set previous -1
foreach name $south_names {
  set bterm [$block findBTerm $name]
  set box [expr {$bterm eq "NULL" ? {} : [pin_box $bterm]}]
  if {![llength $box]} {
    lappend misplaced "$name missing"
    continue
  }
  lassign $box layer x0 y0 x1 y1
  set center [expr {($x0 + $x1) / 2}]
  if {$y0 != [$die yMin] || $layer ne $south_pin_layer} {
    lappend misplaced "$name off the south edge in $south_pin_layer"
  } elseif {$center <= $previous} {
    lappend misplaced "$name out of order"
  }
  set previous $center
}
set west_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $south_names} {
    continue
  }
  incr west_count
  lassign [pin_box $bterm] layer x0
  if {$layer ne $west_pin_layer || $x0 != [$die xMin]} {
    lappend misplaced "[$bterm getName] off the west edge in $west_pin_layer"
  }
}
report_item pins [expr {![llength $misplaced]}] \
  "[llength $south_names] south pins in the DMA order on $south_pin_layer, $west_count west on $west_pin_layer" \
  "[llength $misplaced] problems, first [lindex $misplaced 0]"

# routed wire of a net as a graph, vertices keyed by x, y and layer
proc wire_graph {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set segments {}
  set vias {}
  set current {}
  set layer {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set current {}
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set current [dict get $points [$decoder getJunctionValue]]
      set layer [lindex $current 2]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set vertex [list $x $y $layer]
      if {[llength $current] && $current ne $vertex} {
        lappend segments [list $layer {*}[lrange $current 0 1] $x $y]
      }
      set current $vertex
      dict set points [$decoder getJunctionId] $vertex
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lassign $current x y
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
      lappend vias [list $x $y $bottom $top]
      set current [list $x $y $layer]
      dict set points [$decoder getJunctionId] $current
    }
  }
  return [list $segments $vias]
}

# wire length from one pin of a net to another along the routed shapes, -1 when a pin is not on the wire
proc pin_to_pin_length {wire from to} {
  lassign [wire_graph $wire] segments vias
  set vertices {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    dict set vertices [list $x0 $y0 $layer] 1
    dict set vertices [list $x1 $y1 $layer] 1
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict set vertices [list $x $y $bottom] 1
    dict set vertices [list $x $y $top] 1
  }

  # a pin touches the wire where a vertex lies inside one of its shapes on the same layer
  set ends {}
  foreach iterm [list $from $to] {
    set touching {}
    foreach shape [$iterm getGeometries] {
      lassign $shape shape_layer box
      set shape_layer [$shape_layer getName]
      foreach vertex [dict keys $vertices] {
        lassign $vertex x y layer
        if {$layer eq $shape_layer && $x >= [$box xMin] && $x <= [$box xMax]
            && $y >= [$box yMin] && $y <= [$box yMax]} {
          lappend touching $vertex
        }
      }
    }
    if {![llength $touching]} {
      return -1
    }
    lappend ends $touching
  }

  # the router writes every segment and via as a path of its own, so a branch shows only as a point
  # shared with another segment, often inside it, and segments are split at every such point
  set neighbours {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set stops [list [list 0 $x0 $y0] [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $x1 $y1]]
    foreach vertex [dict keys $vertices] {
      lassign $vertex x y vertex_layer
      if {$vertex_layer ne $layer} {
        continue
      }
      if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1))
          || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
        lappend stops [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y]
      }
    }
    set stops [lsort -integer -index 0 $stops]
    for {set index 1} {$index < [llength $stops]} {incr index} {
      lassign [lindex $stops [expr {$index - 1}]] start xa ya
      lassign [lindex $stops $index] stop xb yb
      set a [list $xa $ya $layer]
      set b [list $xb $yb $layer]
      dict lappend neighbours $a [list $b [expr {$stop - $start}]]
      dict lappend neighbours $b [list $a [expr {$stop - $start}]]
    }
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict lappend neighbours [list $x $y $bottom] [list [list $x $y $top] 0]
    dict lappend neighbours [list $x $y $top] [list [list $x $y $bottom] 0]
  }

  # shortest distance from any vertex of the first pin to any vertex of the second
  set distance {}
  foreach vertex [lindex $ends 0] {
    dict set distance $vertex 0
  }
  set open [dict keys $distance]
  set done {}
  while {[llength $open]} {
    set best [lindex $open 0]
    foreach vertex $open {
      if {[dict get $distance $vertex] < [dict get $distance $best]} {
        set best $vertex
      }
    }
    if {$best in [lindex $ends 1]} {
      return [expr {double([dict get $distance $best]) / $::dbu}]
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    if {![dict exists $neighbours $best]} {
      continue
    }
    foreach edge [dict get $neighbours $best] {
      lassign $edge next length
      set through [expr {[dict get $distance $best] + $length}]
      if {[dict exists $done $next]} {
        continue
      }
      if {![dict exists $distance $next]} {
        lappend open $next
        dict set distance $next $through
      } elseif {$through < [dict get $distance $next]} {
        dict set distance $next $through
      }
    }
  }
  return -1
}

# longest routed distance from a driving pin to the flip-flops that it reaches first
set unrouted {}
set whole_net_count 0
set read_paths {}
proc read_path {driver depth} {
  global unrouted whole_net_count read_paths
  if {[dict exists $read_paths $driver]} {
    return [dict get $read_paths $driver]
  }
  set net [$driver getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    dict set unrouted [$net getName] 1
  }
  set worst {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set length 0.0
    if {$wire ne "NULL"} {
      set length [pin_to_pin_length $wire $driver $sink]
      if {$length < 0} {
        set length 0.0
        foreach segment [lindex [wire_graph $wire] 0] {
          lassign $segment layer x0 y0 x1 y1
          set length [expr {$length + double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
        }
        incr whole_net_count
      }
    }
    set inst [$sink getInst]
    set reached {}
    if {[is_flop $inst]} {
      set reached [list $length [$inst getName]]
    } elseif {![[$inst getMaster] isBlock] && $depth < 16} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set further [read_path $output [expr {$depth + 1}]]
        if {![llength $further]} {
          continue
        }
        set total [expr {[lindex $further 0] + $length}]
        if {![llength $reached] || $total > [lindex $reached 0]} {
          set reached [list $total [lindex $further 1]]
        }
      }
    }
    if {[llength $reached] && (![llength $worst] || [lindex $reached 0] > [lindex $worst 0])} {
      set worst $reached
    }
  }
  dict set read_paths $driver $worst
  return $worst
}

# window read nets
set read_pin_count 0
set unloaded 0
set flopless {}
set worst {0.0 - -}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach sink [$net getITerms] {
        incr loads [$sink isInputSignal]
      }
    }
    if {!$loads} {
      incr unloaded
      continue
    }
    incr read_pin_count
    set pin "[$inst getName]/[$mterm getName]"
    set reached [read_path $iterm 0]
    if {![llength $reached]} {
      lappend flopless $pin
    } elseif {[lindex $reached 0] > [lindex $worst 0]} {
      set worst [list [lindex $reached 0] $pin [string map {\\ {}} [lindex $reached 1]]]
    }
  }
}
lassign $worst worst_length worst_pin worst_flop
set figure [format "worst %.1f um from %s to %s over %d read pins, %d unloaded" \
  $worst_length $worst_pin $worst_flop $read_pin_count $unloaded]
append figure ", pin to pin along the wires with the whole net length on $whole_net_count connections"
if {!$read_pin_count} {
  report_item window_read_nets 0 - "no loaded read pin on any fakeregfile_128x64"
} elseif {[dict size $unrouted]} {
  set first [string map {\\ {}} [lindex [dict keys $unrouted] 0]]
  report_item window_read_nets 0 "- over $read_pin_count read pins" \
    "[dict size $unrouted] nets on the read paths have no routed wire, first $first"
} elseif {[llength $flopless]} {
  report_item window_read_nets 0 $figure "[llength $flopless] read pins reach no flip-flop, first [lindex $flopless 0]"
} else {
  report_item window_read_nets [expr {$worst_length < 120.0}] $figure "at or above 120 um"
}

# without the libraries there is no timing to measure
if {$library_problem ne ""} {
  foreach item {clock_latency clock_skew macro_clock_arrival} {
    report_item $item 0 - $library_problem
  }
  finish
}

# parasitics, the slow view's SPEF or else an extraction of our own
set timing_problems {}
set spef_files [lsort [glob -nocomplain $flow_dir/views/*.spef]]
set slow_spef [lsearch -all -inline $spef_files *_slow.spef]
if {[llength $slow_spef] == 1} {
  set spef_files $slow_spef
}
if {[llength $spef_files] == 1} {
  set parasitics [lindex $spef_files 0]
  if {[catch {read_spef $parasitics} message]} {
    lappend timing_problems "SPEF: $message"
  }
} elseif {[llength $spef_files] > 1} {
  set parasitics "[llength $spef_files] SPEF files"
  lappend timing_problems "no single slow-corner SPEF among [join $spef_files]"
} else {
  set parasitics "own extraction"
  set rules $platform_dir/rcx_patterns.rules
  if {![file exists $rules]} {
    lappend timing_problems "no extraction rules at $rules"
  } else {
    # the extraction stays in the database, and reaches the timer only through a SPEF file
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    close [file tempfile extracted .spef]
    write_spef $extracted
    if {[file size $extracted]} {
      read_spef $extracted
    }
    file delete $extracted
  }
}

set ::clock_tree_built 1
if {[catch {read_sdc constraints/sealskin_ofe_func.sdc} message]} {
  lappend timing_problems "constraints: $message"
}

# macro clock pins, as the clock tree stage finds them
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {clk rclk wclk}} {
      dict lappend macro_clock_pins [$inst getName] [$mterm getName]
      if {[$iterm getNet] ne "NULL"} {
        clock_drivers [$iterm getNet]
      }
    }
  }
}

# every net of the clock network needs parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated [string map {\\ {}} $name] 1
  }
}
set bare_nets 0
dict for {net driver} $clock_nets {
  if {[dict exists $unannotated [string map {\\ {}} $driver]]} {
    incr bare_nets
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  lappend timing_problems "no parasitic annotation report"
} elseif {$bare_nets} {
  lappend timing_problems "$bare_nets of [dict size $clock_nets] clock nets without full parasitics"
}

# late clock arrivals at the register clock pins
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked [get_property $pin full_name]
    continue
  }
  dict lappend arrivals [get_property [lindex $clocks 0] full_name] [get_property $pin arrival_max_rise]
}
set figures {}
set means {}
set spread {}
foreach clock {clk hclk} {
  if {![dict exists $arrivals $clock]} {
    lappend timing_problems "no register clocked by $clock"
    continue
  }
  set times [dict get $arrivals $clock]
  dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set spread $clock [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  lappend figures [format "%s min %.1f max %.1f mean %.1f ps at %d registers" $clock [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] [dict get $means $clock] [llength $times]]
}
set figure "[join $figures {, }], late arrivals at SS, parasitics from $parasitics, clk mean limit 350 ps"
set problems $timing_problems
if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] register clock pins unclocked, first [lindex $unclocked 0]"
}
if {[dict exists $means clk] && [dict get $means clk] > 350.0} {
  lappend problems [format "clk mean insertion %.1f ps above 350 ps" [dict get $means clk]]
}
if {[dict exists $means clk] && [dict exists $means hclk]} {
  set offset [expr {[dict get $means hclk] - [dict get $means clk]}]
  append figure [format ", hclk mean %+.1f ps from the clk mean" $offset]
  if {$offset < -20.0 || $offset > 10.0} {
    lappend problems [format "hclk mean %+.1f ps from the clk mean, outside -20 to +10 ps" $offset]
  }
}
report_item clock_latency [expr {![llength $problems]}] $figure [join $problems {, }]

# skew over the registers, and the setup skew that report_clock_skew gives
sta::redirect_string_begin
report_clock_skew -setup -digits 1
set skew_report [sta::redirect_string_end]
set setup_skew {}
foreach line [split $skew_report \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    continue
  }
  if {[regexp {^\s*(-?[\d.]+) setup skew} $line -> value]} {
    dict set setup_skew $clock $value
  }
}
set figures {}
set problems $timing_problems
foreach clock {clk hclk} {
  if {![dict exists $setup_skew $clock]} {
    lappend problems "no setup skew section for $clock"
    continue
  }
  if {[dict exists $spread $clock]} {
    lappend figures [format "%s %.1f ps over registers, %s ps setup skew" $clock [dict get $spread $clock] \
      [dict get $setup_skew $clock]]
  }
}
if {[dict exists $spread clk] && [dict get $spread clk] > 100.0} {
  lappend problems "clk skew over registers above 100 ps"
}
report_item clock_skew [expr {![llength $problems]}] "[join $figures {, }], limit 100 ps over the clk registers" \
  [join $problems {, }]

# macros should see the clock ahead of the mean register arrival
if {![dict size $macro_clock_pins]} {
  report_item macro_clock_arrival 0 - "no $macro_masters instance"
}
dict for {inst pins} $macro_clock_pins {
  set figures {}
  set reference {}
  set late {}
  set problems $timing_problems
  foreach name $pins {
    set pin [get_pins -quiet $inst/$name]
    set clocks [expr {[llength $pin] ? [get_property $pin clocks] : {}}]
    if {![llength $clocks]} {
      lappend problems "$name unclocked"
      continue
    }
    set clock [get_property [lindex $clocks 0] full_name]
    set arrival [get_property $pin arrival_max_rise]
    lappend figures [format "%s %.1f" $name $arrival]
    if {![dict exists $means $clock]} {
      lappend problems "no register mean for $clock"
      continue
    }
    set reference [format ", %s register mean %.1f" $clock [dict get $means $clock]]
    if {$arrival > [dict get $means $clock]} {
      lappend late $name
    }
  }
  if {[llength $late]} {
    lappend problems "[join $late { and }] later than the register mean"
  }
  report_item macro_clock_arrival [expr {![llength $problems]}] "$inst [join $figures {, }]$reference ps" \
    [join $problems {, }]
}

finish
