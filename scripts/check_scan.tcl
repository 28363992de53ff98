source flow/config.tcl
set database $flow_dir/scan.odb
if {[info exists ::env(SCAN_DB)]} {
  set database $::env(SCAN_DB)
}
read_db $database
set block [ord::get_db_block]

set failures 0
proc judge {ok message} {
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc examples {items} {
  if {![llength $items]} {
    return ""
  }
  return ": [join [lrange $items 0 4] {, }]"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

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

# Each chain is traced back from its scan_out port through buffers, inverters, lockup latches
# and SI pins, which is the one direction in which every net has a single source.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set elements {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        if {$index != $chain} {
          return [list error "scan_out\[$chain\] leads back to [$bterm getName]"]
        }
        return [list ok [lreverse $elements]]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return [list error "net [$net getName] has no source"]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$source getMTerm] getName] eq "QN"} {
      if {[info exists ::chain_of($inst)]} {
        return [list error "[$inst getName] is reached twice"]
      }
      set ::chain_of($inst) $chain
      lappend elements $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      lappend elements $inst
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list error "path runs into [$inst getName] ($master)"]
    }
  }
  return [list error "open input on the way back"]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# chains
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [trace_chain $chain] status result
  if {$status ne "ok"} {
    judge 0 "chain $chain from scan_in\[$chain\] to scan_out\[$chain\]: $result"
    set chain_elements($chain) {}
    lappend lengths 0
    continue
  }
  set chain_elements($chain) $result
  set length 0
  foreach inst $result {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr length
    }
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
judge [expr {$shortest > 0}] "$scan_chain_count chains traced from scan_in to scan_out"
judge [expr {$shortest > 0 && $longest <= $shortest * (1.0 + $scan_balance)}] \
  "chain lengths $shortest to $longest within [expr {round($scan_balance * 100)}]% ($lengths)"

set loose {}
foreach inst $flops {
  if {![info exists chain_of($inst)]} {
    lappend loose [$inst getName]
  }
}
judge [expr {![llength $loose]}] \
  "every one of [llength $flops] scan flops is in a chain ([llength $loose] outside)[examples $loose]"

# scan enable, through the buffers that repair may add
set scan_enable [[$block findBTerm scan_en] getNet]
set unenabled {}
foreach inst $flops {
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set source [driver $net]
    if {$source eq "NULL" || ![regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
      set net NULL
    } else {
      set net [[[$source getInst] findITerm A] getNet]
    }
  }
  if {$net eq "NULL"} {
    lappend unenabled [$inst getName]
  }
}
judge [expr {![llength $unenabled]}] \
  "every scan flop's SE comes from scan_en ([llength $unenabled] not)[examples $unenabled]"

# clock passages
set latch_count 0
set passage_faults {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous_clock ""
  set latch_clock ""
  set passages 0
  foreach inst $chain_elements($chain) {
    set clock [clock_root [$inst findITerm CLK]]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set latch_clock $clock
      incr latch_count
      continue
    }
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      incr passages
      if {$previous_clock ne "hclk" || $clock ne "clk" || $latch_clock ne "hclk"} {
        lappend passage_faults "chain $chain $previous_clock to $clock before [$inst getName] (latch on '$latch_clock')"
      }
    }
    set previous_clock $clock
    set latch_clock ""
  }
  if {$passages > 1} {
    lappend passage_faults "chain $chain changes clock $passages times"
  }
}
judge [expr {![llength $passage_faults]}] \
  "each chain passes from hclk to clk at most once, through a latch on hclk ($latch_count latches)[examples $passage_faults]"

# chain ends
set first_stage_ends {}
set synchronizer_ends {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set last [lindex $chain_elements($chain) end]
  if {$last eq ""} {
    continue
  }
  set name [$last getName]
  if {[regexp {(^|\.)u_\w*sync\.meta_reg$} $name]} {
    lappend first_stage_ends "$chain $name"
    continue
  }
  set net [[$last findITerm D] getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[regexp {(^|\.)u_\w*sync\.meta_reg$} [$inst getName]]} {
        lappend synchronizer_ends "$chain $name"
      }
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
judge [expr {![llength $first_stage_ends]}] "no chain ends on a synchronizer's first stage[examples $first_stage_ends]"
if {[llength $synchronizer_ends]} {
  puts "note  chains ending on a synchronizer's second stage[examples $synchronizer_ends]"
}

if {$failures} {
  puts "check_scan: $failures failed"
  exit 1
}
puts "check_scan: all passed"
