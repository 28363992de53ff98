set design_name sealskin_ofe
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set report_dir $flow_dir/reports
set thread_count 8
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}

# kit views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set macro_masters {fakeregfile_128x64 fakeram7_64x256}

proc cell_lefs {vts} {
  global lef_dir
  set files {}
  foreach vt $vts {
    lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# corner is SS, TT or FF; vt is L, R or SL
proc cell_libs {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    set tag ${vt}VT
    # The kit ships the RVT FF SIMPLE library twice, under two dates and byte for byte the same,
    # so each group takes the earliest file only.
    foreach group {AO INVBUF OA SIMPLE} {
      set matches [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib.gz]]
      lappend files [lindex $matches 0]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return $files
}

proc macro_views {kind} {
  global lef_dir lib_dir macro_masters
  set files {}
  foreach master $macro_masters {
    if {$kind eq "lef"} {
      lappend files $lef_dir/$master.lef
    } else {
      lappend files $lib_dir/$master.lib
    }
  }
  return $files
}

proc read_lefs {} {
  global tech_lef
  read_lef $tech_lef
  foreach lef [cell_lefs {L R SL}] {
    read_lef $lef
  }
  foreach lef [macro_views lef] {
    read_lef $lef
  }
}

proc read_libraries {} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach lib [cell_libs SS {L R SL}] {
    read_liberty $lib
  }
  foreach lib [macro_views lib] {
    read_liberty $lib
  }
}

# synthesis
set clock_period_ps 889
set synth_vts {L R}
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_SL}

# floorplan
set core_utilization 0.47
set frozen_die_height 127.44
set aspect_ratio 2.0
set core_margin 2.16
set macro_x_grid 0.432
set macro_y_grid 2.16
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_row_halo 2.16

# the plan is drawn on a 230 x 115 um core and scaled to the real one
set plan_core {230.0 115.0}
set window_x_span {45.0 130.0}
set window_bottom 12.0
set window_row_gap 8.0
set window_pin_channel 12.0
set average_pin_channel 16.0

# pins
set interface_doc doc/interface.rst
set south_pin_count 329

# the south order is the numbered list under the interface document's pin order heading
proc south_pin_order {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set first [lsearch -exact $lines "South-edge pin order"]
  if {$first < 0} {
    error "no south-edge pin order section in $path"
  }
  set section {}
  for {set index [expr {$first + 2}]} {$index < [llength $lines]} {incr index} {
    if {[regexp {^-{3,}$} [lindex $lines [expr {$index + 1}]]]} {
      break
    }
    append section [lindex $lines $index] " "
  }
  set names {}
  set previous_end 0
  foreach span [regexp -all -inline -indices {``[^`]+``} $section] {
    lassign $span start end
    set token [string range $section [expr {$start + 2}] [expr {$end - 2}]]
    set between [string range $section [expr {$previous_end + 1}] [expr {$start - 1}]]
    set previous_end $end
    if {[regexp {^\s*to\s*$} $between]} {
      regexp {^(\w+)\[(\d+)\]$} [lindex $names end] -> bus low
      regexp {^(\w+)\[(\d+)\]$} $token -> last_bus high
      if {$last_bus ne $bus} {
        error "range from $bus to $last_bus in $path"
      }
      for {set bit [expr {$low + 1}]} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $token
    }
  }
  return $names
}

set south_pin_layer M5
set west_pin_layer M4
set south_pin_pitch 0.35
set south_pin_start 2.0
set west_pin_pitch 0.576

# power grid
set rail_width 0.018
set strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 21.6

# placement and routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set place_density 0.62
set clock_wire_layer M5
set scan_chain_count 16
set scan_balance 0.10
