source flow/config.tcl
set_thread_count $thread_count
set mode $::env(MODE)
read_libraries
read_db $flow_dir/place.odb

set failures 0
proc judge {ok message} {
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

# constraints of this mode
utl::teeStringBegin
read_sdc constraints/sealskin_ofe_$mode.sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(not found|no valid objects).*$} $messages]
judge [expr {![llength $unmatched]}] "$mode constraints match their objects [lrange $unmatched 0 5]"

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set unconstrained {}
foreach line [split $messages \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend unconstrained $pin
  }
}
set channel [open $report_dir/unconstrained_$mode.txt w]
puts $channel [join $unconstrained \n]
close $channel

# scan inputs are unconstrained in func, where scan_en is 0, and timed in shift
if {$mode eq "func"} {
  set channel [open $report_dir/unconstrained_shift.txt]
  set elsewhere [split [string trim [read $channel]] \n]
  close $channel
  set untimed {}
  foreach pin $unconstrained {
    if {$pin in $elsewhere} {
      lappend untimed $pin
    }
  }
  judge [expr {![llength $untimed]}] "every endpoint is timed in some mode ([llength $untimed] untimed: [lrange $untimed 0 5])"
} else {
  puts "note  [llength $unconstrained] endpoints are untimed in $mode"
}

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  # macro legality
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
      && [$box yMax] <= [$core yMax]}]
    set overlap {}
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] \
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend overlap [$other getName]
      }
    }
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
    judge [expr {$inside && $fixed && ![llength $overlap]}] "$name legal (inside core $inside, fixed $fixed, overlaps {$overlap})"
  }
  utl::teeStringBegin
  set legal [expr {![catch {check_placement -verbose}]}]
  set messages [utl::teeStringEnd]
  judge $legal "cells legally placed"

  # supplies
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  judge [expr {![llength $loose]}] "every supply pin is on a net ([llength $loose] loose: [lrange $loose 0 5])"
}

if {$failures} {
  puts "check_place $mode: $failures failed"
  exit 1
}
puts "check_place $mode: all passed"
