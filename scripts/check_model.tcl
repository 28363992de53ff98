source flow/config.tcl

set corners {slow SS typical TT fast FF}
set step $::env(STEP)
set result_dir $flow_dir/check_model
set view_dir $flow_dir/views
set tolerance 5.0

# port groups: name, ports, direction, clock, budget
set groups {
  s_axis_in  s_axis_* input  clk  355
  s_axis_out s_axis_* output clk  400
  m_axis_in  m_axis_* input  clk  355
  m_axis_out m_axis_* output clk  400
  ahb_in     ahb_*    input  hclk 1250
  ahb_out    ahb_*    output hclk 1250
}

proc write_file {path text} {
  set channel [open $path w]
  puts $channel $text
  close $channel
}

proc group_ports {pattern direction} {
  set ports {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq $direction} {
      lappend ports $port
    }
  }
  if {![llength $ports]} {
    error "no $direction port matches $pattern"
  }
  return $ports
}

# worst setup and hold slack of each group, by the same commands on both sides
proc write_slacks {channel paths_path} {
  foreach {name pattern direction clock budget} $::groups {
    set ports [group_ports $pattern $direction]
    foreach {check path_delay} {setup max hold min} {
      if {$direction eq "input"} {
        set range [list -from $ports -to [get_clocks $clock]]
      } else {
        set range [list -from [get_clocks $clock] -to $ports]
      }
      set ends [find_timing_paths {*}$range -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        puts $channel "slack $name $check none"
        continue
      }
      set worst [lindex $ends 0]
      puts $channel [format "slack %s %s %.2f %s %s" $name $check [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
      set file [open $paths_path a]
      puts $file "\n$name $check"
      close $file
      report_checks {*}$range -path_delay $path_delay -format full_clock_expanded -fields {slew cap} -digits 2 >> $paths_path
    }
  }
}

if {$step in {block model}} {
  set_thread_count $thread_count
  set corner $::env(CORNER)
  if {![dict exists $corners $corner]} {
    error "unknown corner $corner"
  }
  set libraries [dict get $corners $corner]
  file mkdir $result_dir
  set result_path $result_dir/${corner}_$step.txt
  file delete $result_path
  source $platform_dir/liberty_suppressions.tcl
}

if {$step eq "block"} {
  # the flat block, timed as the views were written but with the driving cell kept
  foreach lib [concat [cell_libs $libraries {L R SL}] [macro_views lib]] {
    read_liberty $lib
  }
  read_db $flow_dir/final.odb
  read_spef $view_dir/${design_name}_$corner.spef
  set ::clock_tree_built 1
  read_sdc constraints/sealskin_ofe_func.sdc

  # mean early and late clock arrival at the registers, macros left out
  set arrivals {}
  foreach clock {clk hclk} {
    set early {}
    set late {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        continue
      }
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    if {![llength $late]} {
      error "no register clocked by $clock"
    }
    lappend arrivals [format "insertion %s %.2f %.2f %d" $clock [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
      [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [llength $late]]
  }

  set channel [open $result_path.part w]
  puts $channel "# written by scripts/check_model.tcl, flat block at $corner"
  set paths_path $result_dir/${corner}_${step}_paths.rpt
  write_file $paths_path "worst paths of the flat block at $corner, written by scripts/check_model.tcl"
  puts $channel [join $arrivals \n]
  write_slacks $channel $paths_path
  puts $channel end
  close $channel
  file rename -force $result_path.part $result_path
  exit 0
}

if {$step eq "model"} {
  set liberty_path $view_dir/${design_name}_$corner.lib
  set early_path $view_dir/${design_name}_${corner}_early.lib
  set lef_path $view_dir/$design_name.lef
  set block_result $result_dir/${corner}_block.txt
  foreach path [list $liberty_path $early_path $lef_path $block_result] {
    if {![file exists $path]} {
      error "missing $path"
    }
  }

  # block insertion at this corner
  set insertion {}
  set channel [open $block_result]
  foreach line [split [read $channel] \n] {
    if {[regexp {^insertion (\w+) (-?[\d.]+) (-?[\d.]+) \d+$} $line -> clock early late]} {
      dict set insertion $clock [list $early $late]
    }
  }
  close $channel
  foreach clock {clk hclk} {
    if {![dict exists $insertion $clock]} {
      error "no $clock insertion in $block_result"
    }
  }

  foreach lib [cell_libs $libraries {L R SL}] {
    read_liberty $lib
  }
  read_liberty $liberty_path
  read_liberty -min $early_path
  read_lef $tech_lef
  read_lef $lef_path

  # one-instance top, every block pin on a top port of the same name
  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL"} {
    error "no $design_name macro in $lef_path"
  }
  set model_cell [get_lib_cells -quiet ${design_name}_$corner/$design_name]
  if {![llength $model_cell]} {
    error "no $design_name cell in $liberty_path"
  }
  set ports {}
  set supplies {}
  set pin_count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
      continue
    }
    set name [$mterm getName]
    if {![llength [get_lib_pins -quiet ${design_name}_$corner/$design_name/$name]]} {
      error "LEF pin $name is not in $liberty_path"
    }
    incr pin_count
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      if {[dict exists $ports $bus]} {
        lassign [dict get $ports $bus] direction low high
        dict set ports $bus [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
      } else {
        dict set ports $bus [list $direction $bit $bit]
      }
    } else {
      dict set ports $name [list $direction {} {}]
    }
  }
  # the model lists the supply pins as plain inputs
  set liberty_count 0
  foreach pin [get_lib_pins ${design_name}_$corner/$design_name/*] {
    set name [get_property $pin name]
    if {$name ni $supplies && (![dict exists $ports $name] || [lindex [dict get $ports $name] 1] eq "")} {
      incr liberty_count
    }
  }
  if {$liberty_count != $pin_count} {
    error "$liberty_path has $liberty_count pins, $lef_path has $pin_count signal pins"
  }

  set top_path $result_dir/${corner}_top.v
  set channel [open $top_path w]
  puts $channel "// written by scripts/check_model.tcl from $lef_path"
  puts $channel "module model_top ([join [dict keys $ports] {, }]);"
  dict for {name range} $ports {
    lassign $range direction low high
    if {$low eq ""} {
      puts $channel "  $direction $name;"
    } else {
      puts $channel "  $direction \[$high:$low\] $name;"
    }
  }
  puts $channel "  $design_name u_block ([join [lmap name [dict keys $ports] {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $top_path
  link_design model_top

  # clocks at the block's pins
  create_clock -name clk -period 889 [get_ports clk]
  set_clock_uncertainty -setup 25 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]

  create_clock -name hclk -period 2500 [get_ports hclk]
  set_clock_uncertainty -setup 75 [get_clocks hclk]
  set_clock_uncertainty -hold 8 [get_clocks hclk]

  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous -group clk -group hclk

  # on-chip variation
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  set_case_analysis 0 [get_ports scan_en]

  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 3.0 [all_outputs]

  # The budgets count from the mean register arrival inside the block, which the block's constraints
  # take late for setup and early for hold on launch and capture alike. A latency on a budget clock
  # would be taken early at a setup capture, so the arrival goes into the delays instead.
  foreach {name pattern direction clock budget} $groups {
    lassign [dict get $insertion $clock] early late
    set ports [group_ports $pattern $direction]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$late + $budget}] $ports
      set_input_delay -clock $clock -min $early $ports
    } else {
      set_output_delay -clock $clock -max [expr {$budget - $late}] $ports
      set_output_delay -clock $clock -min [expr {-$early}] $ports
    }
  }

  set channel [open $result_path.part w]
  puts $channel "# written by scripts/check_model.tcl, model top at $corner"
  set paths_path $result_dir/${corner}_${step}_paths.rpt
  write_file $paths_path "worst paths of the model top at $corner, written by scripts/check_model.tcl"
  write_slacks $channel $paths_path
  puts $channel end
  close $channel
  file rename -force $result_path.part $result_path
  exit 0
}

if {$step ne "compare"} {
  error "STEP is block, model or compare, not $step"
}

# compare
set failures 0
proc report_line {ok text} {
  puts "[expr {$ok ? "ok  " : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

dict for {corner libraries} $corners {
  set slacks {}
  foreach side {block model} {
    set path $result_dir/${corner}_$side.txt
    if {![file exists $path]} {
      report_line 0 "$corner no $side results ($path)"
      continue
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines end] ne "end"} {
      report_line 0 "$corner $side results end early ($path)"
    }
    set number 0
    foreach line $lines {
      incr number
      if {[regexp {^slack (\w+) (setup|hold) (-?\d+\.\d+) \S+ \S+$} $line -> name check slack]} {
        dict set slacks $side $name $check $slack
      } elseif {[regexp {^slack (\w+) (setup|hold) none$} $line -> name check]} {
        report_line 0 "$corner $name $check: no timed path on the $side side"
      } elseif {$line ne "end" && ![regexp {^(#|insertion \w+ -?\d+\.\d+ -?\d+\.\d+ \d+$)} $line]} {
        report_line 0 "$path:$number: cannot parse '$line'"
      }
    }
  }
  foreach {name pattern direction clock budget} $groups {
    set figures {}
    set ok 1
    foreach check {setup hold} {
      if {![dict exists $slacks block $name $check] || ![dict exists $slacks model $name $check]} {
        set ok 0
        lappend figures "$check missing"
        continue
      }
      set block [dict get $slacks block $name $check]
      set model [dict get $slacks model $name $check]
      set difference [expr {$model - $block}]
      if {abs($difference) > $tolerance} {
        set ok 0
      }
      lappend figures [format "%s block %7.1f model %7.1f difference %+6.1f" $check $block $model $difference]
    }
    report_line $ok [format "%-7s %-10s %s" $corner $name [join $figures "   "]]
  }
}

if {$failures} {
  puts "check_model: $failures failed, tolerance $tolerance ps, slacks in ps"
  exit 1
}
puts "check_model: all passed within $tolerance ps, slacks in ps"
exit 0
