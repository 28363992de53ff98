source flow/config.tcl
set_thread_count $thread_count
read_db $flow_dir/final.odb

set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# clock port behind a CLK pin, through clock gates, buffers and inverters, and whether it arrives inverted
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list none $inverted]
}

# scan_en port behind an SE pin, through buffers only
proc from_scan_enable {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set source [driver $net]
    if {$source eq "NULL" || ![regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return 0
}

# The next chain elements that a net reaches through buffers and inverters: SI pins, latch D pins
# and scan_out ports, each with the inverters on the way. Functional loads end the search.
proc next_stops {net inverters} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops [list port $bterm $inverters]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend stops [list flop $inst $inverters]
    } elseif {$pin eq "D" && [regexp {^(DLL|DHL)} $master]} {
      lappend stops [list latch $inst $inverters]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [output_of $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set count [expr {$inverters + [regexp {^(INV|CKINV)} $master]}]
      lappend stops {*}[next_stops [$output getNet] $count]
    }
  }
  return $stops
}

# chains
set inputs 0
set outputs 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr inputs
  } elseif {[string match scan_out* [$bterm getName]]} {
    incr outputs
  }
}
if {$inputs != $scan_chain_count || $outputs != $scan_chain_count} {
  error "$inputs scan_in and $outputs scan_out ports in $flow_dir/final.odb, $scan_chain_count chains expected"
}

set faults {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "no scan_in\[$chain\] port with a net in $flow_dir/final.odb"
  }
  set net [$scan_in getNet]
  set place "scan_in\[$chain\]"
  set elements {}
  set qn_outputs 0
  set inverters 0
  while 1 {
    set stops [next_stops $net 0]
    if {![llength $stops]} {
      error "chain $chain breaks after $place, which reaches no SI pin, lockup latch or scan_out port"
    }
    if {[llength $stops] > 1} {
      set names {}
      foreach stop $stops {
        lappend names [plain_name [lindex $stop 1]]
      }
      error "chain $chain forks after $place, which reaches [join $names {, }]"
    }
    lassign [lindex $stops 0] kind object hop_inverters
    incr inverters $hop_inverters
    if {$kind eq "port"} {
      set scan_out [$object getName]
      if {[info exists reached($scan_out)]} {
        error "chain $chain ends at $scan_out, which chain $reached($scan_out) ends at too"
      }
      set reached($scan_out) $chain
      break
    }
    if {[info exists chain_of($object)]} {
      error "chain $chain reaches [plain_name $object], which is in chain $chain_of($object)"
    }
    set chain_of($object) $chain
    lassign [clock_source [$object findITerm CLK]] clock inverted
    if {$clock eq "none"} {
      lappend faults "the CLK pin of [plain_name $object] in chain $chain comes from no clock port"
    }
    set master [[$object getMaster] getName]
    if {$kind eq "flop"} {
      set edge [expr {$inverted ^ [string match SDFL* $master] ? "fall" : "rise"}]
      if {![from_scan_enable [$object findITerm SE]]} {
        lappend faults "[plain_name $object] in chain $chain has its SE pin off scan_en"
      }
    } elseif {[string match DLL* $master]} {
      set edge [expr {$inverted ? "high" : "low"}]
    } else {
      set edge [expr {$inverted ? "low" : "high"}]
    }
    set output [output_of $object]
    set pin [[$output getMTerm] getName]
    if {$pin eq "QN"} {
      incr qn_outputs
    }
    lappend elements [list $kind [plain_name $object] $clock $edge $pin]
    set net [$output getNet]
    set place [plain_name $object]
    if {$net eq "NULL"} {
      error "chain $chain: $pin of $place is open"
    }
  }
  set chain_data($chain) [list $scan_out $qn_outputs $inverters $elements]
}
if {[llength $faults]} {
  error "[llength $faults] chain elements cannot shift, first: [lindex $faults 0]"
}

# flops and clock gates
set flop_count 0
set outside {}
set gates 0
set gates_off {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL"} {
    incr flop_count
    if {![info exists chain_of($inst)]} {
      lappend outside [plain_name $inst]
    }
  } elseif {[string match ICG* [$master getName]]} {
    incr gates
    if {![from_scan_enable [$inst findITerm SE]]} {
      lappend gates_off [plain_name $inst]
    }
  }
}
if {[llength $gates_off]} {
  error "[llength $gates_off] clock gates are not held open by scan_en, first [lindex $gates_off 0]"
}

# description
file mkdir $flow_dir/views
set channel [open $flow_dir/views/${design_name}_scan.txt w]
puts $channel "# written by flow/scan_description.tcl from $flow_dir/final.odb"
puts $channel "# scan_en is active high. It drives the SE pin of all [expr {$flop_count - [llength $outside]}] chained scan flops and of all $gates clock gates, which it holds open."
if {[llength $outside]} {
  puts $channel "# [llength $outside] scan flops are in no chain: [join $outside {, }]"
}
puts $channel "# Each chain begins with a line"
puts $channel "#   chain N in PORT out PORT flops COUNT inverting COUNT qn COUNT inverters COUNT out_polarity same|inverted lockup NAMES|none clocks CLOCK:COUNT,..."
puts $channel "# where inverting counts the QN outputs and inverters from scan_in to scan_out. One line follows for each flop or latch in shift order,"
puts $channel "#   N POSITION INSTANCE CLOCK EDGE PIN"
puts $channel "# where POSITION counts flops from 0 at scan_in and is - for a lockup latch, CLOCK is the port that feeds the CLK pin, EDGE is the port edge a flop"
puts $channel "# captures on (rise, fall) or the port level in which a latch is transparent (low, high), and PIN is the output that continues the chain."
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign $chain_data($chain) scan_out qn_outputs inverters elements
  set flops 0
  set latches {}
  set clocks {}
  foreach element $elements {
    lassign $element kind name clock
    if {$kind eq "flop"} {
      incr flops
      dict incr clocks $clock
    } else {
      lappend latches $name
    }
  }
  set inverting [expr {$qn_outputs + $inverters}]
  set polarity [expr {$inverting % 2 ? "inverted" : "same"}]
  set clock_counts {}
  dict for {clock count} $clocks {
    lappend clock_counts $clock:$count
  }
  puts $channel [format "chain %d in scan_in\[%d\] out %s flops %d inverting %d qn %d inverters %d out_polarity %s lockup %s clocks %s" \
    $chain $chain $scan_out $flops $inverting $qn_outputs $inverters $polarity \
    [expr {[llength $latches] ? [join $latches ,] : "none"}] [join $clock_counts ,]]
  set position 0
  foreach element $elements {
    lassign $element kind name clock edge pin
    if {$kind eq "flop"} {
      puts $channel "$chain $position $name $clock $edge $pin"
      incr position
    } else {
      puts $channel "$chain - $name $clock $edge $pin"
    }
  }
  puts "chain $chain: scan_in\[$chain\] to $scan_out, $flops flops, $inverting inverting, lockup [expr {[llength $latches] ? [join $latches ,] : "none"}], clocks [join $clock_counts ,]"
}
close $channel
puts "$scan_chain_count chains, $flop_count scan flops, [llength $outside] outside the chains"
