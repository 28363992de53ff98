source flow/config.tcl
set_thread_count $thread_count
read_lefs
read_libraries
read_verilog $flow_dir/synth.v
link_design $design_name

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }

# scan replacement
# Every DFFHQN becomes its SDFH twin with SE on scan_en. SI takes the flop's own QN, which
# keeps the shift mode free of floating inputs until the chains are stitched after placement.
set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr replaced
}
puts "scan replacement: $replaced flops"

# outline from the area with scan flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    set row_height [um [$site getHeight]]
  }
}

# the die is 2:1 and the core sits inside it by the margin on every side
# The outline was fixed at RTL freeze as the die that 47% utilization gave release 1.0's
# netlist, so later netlists keep that die and the utilization follows from their area.
set die_height $frozen_die_height
if {abs([snap $die_height $row_height] - $die_height) > 1e-6} {
  error "frozen die height $die_height um is not a whole number of rows"
}
set die_width [expr {$aspect_ratio * $die_height}]
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

proc macros_matching {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc put_macro {inst x y orient} {
  global macro_x_grid macro_y_grid
  place_macro -macro_name [$inst getName] -location [list [snap $x $macro_x_grid] [snap_down $y $macro_y_grid]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set scale_x [expr {$core_width / [lindex $plan_core 0]}]
set scale_y [expr {$core_height / [lindex $plan_core 1]}]

# window cluster
# Banks go by row parity into two rows and by column parity into two pair columns. In each
# pair the lo macro is mirrored so that both pin edges face the channel between them.
set window_master fakeregfile_128x64
set window [macros_matching $window_master {^u_window\.u_bank([01])([01])_(lo|hi)\.u_macro$}]
if {[llength $window] != 8} {
  error "expected 8 window macros, found [llength $window]"
}
set window_width [um [[$db findMaster $window_master] getWidth]]
set window_height [um [[$db findMaster $window_master] getHeight]]
set pair_width [expr {2.0 * $window_width + $window_pin_channel}]
set cluster_x0 [expr {$core_x0 + [lindex $window_x_span 0] * $scale_x}]
set cluster_x1 [expr {$core_x0 + [lindex $window_x_span 1] * $scale_x}]
set pair_x [list $cluster_x0 [expr {$cluster_x1 - $pair_width}]]
set row_y0 [expr {$core_y0 + $window_bottom * $scale_y}]
set pair_y [list $row_y0 [expr {$row_y0 + $window_height + $window_row_gap}]]
foreach inst $window {
  regexp {u_bank([01])([01])_(lo|hi)} [$inst getName] -> row_parity column_parity half
  set x [lindex $pair_x $column_parity]
  set y [lindex $pair_y $row_parity]
  if {$half eq "lo"} {
    put_macro $inst $x $y MY
  } else {
    put_macro $inst [expr {$x + $window_width + $window_pin_channel}] $y R0
  }
}

# averaging macros, north-east, pins west
set average_master fakeram7_64x256
set average [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [macros_matching $average_master {^u_average\.u_ram_(even|odd)\.u_macro$}]]
if {[llength $average] != 2} {
  error "expected 2 averaging macros, found [llength $average]"
}
set average_width [um [[$db findMaster $average_master] getWidth]]
set average_height [um [[$db findMaster $average_master] getHeight]]
set average_y [snap_down [expr {$core_y1 - $average_height}] $macro_y_grid]
set odd_x [snap_down [expr {$core_x1 - $average_width}] $macro_x_grid]
set even_x [expr {$odd_x - $average_pin_channel - $average_width}]
put_macro [lindex $average 0] $even_x $average_y R0
put_macro [lindex $average 1] $odd_x $average_y R0

foreach inst [concat $window $average] {
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# channel blockages
# The gaps between window rows get soft blockages, which global placement respects and
# legalization may use. Pin channels stay open for the read flops, because the legalizer
# treats a partial blockage as a hard one.
foreach column {0 1} {
  set x0 [lindex $pair_x $column]
  set y0 [expr {[lindex $pair_y 0] + $window_height}]
  create_blockage -region [list $x0 $y0 [expr {$x0 + $pair_width}] [lindex $pair_y 1]] -soft
}

# taps and row keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# pins
set channel [open $flow_dir/south_pins.txt]
set south_names [lsearch -all -inline -not -regexp [split [string trim [read $channel]] \n] {^#}]
close $channel
if {[llength $south_names] != $south_pin_count} {
  error "south pin order has [llength $south_names] pins, expected $south_pin_count"
}
set result_first [lsearch -exact $south_names {m_axis_out_tdata[0]}]
set south_x {}
for {set index 0} {$index < $result_first} {incr index} {
  lappend south_x [expr {$south_pin_start + $index * $south_pin_pitch}]
}
set result_count [expr {[llength $south_names] - $result_first}]
for {set index 0} {$index < $result_count} {incr index} {
  lappend south_x [expr {$die_width - $south_pin_start - ($result_count - 1 - $index) * $south_pin_pitch}]
}

# pins sit on their layer's tracks
proc track_position {layer value} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set units [expr {round($value * $dbu)}]
  return [expr {double($origin + round(double($units - $origin) / $step) * $step) / $dbu}]
}

foreach name $south_names x $south_x {
  place_pin -pin_name $name -layer $south_pin_layer -location [list [track_position $south_pin_layer $x] 0] \
    -pin_size {0.024 0.192} -force_to_die_boundary
}

proc bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

# west edge: register port at the north end, clocks and core reset in the middle, scan at the south end
set west_north {hclk ahb_hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata*
  ahb_hreadyout ahb_hresp ahb_hrdata*}
set west_middle {clk rst_n}
set west_south {scan_en scan_in* scan_out*}
proc place_west {patterns start step} {
  global west_pin_layer
  set y $start
  foreach pattern $patterns {
    foreach name [bits $pattern] {
      place_pin -pin_name $name -layer $west_pin_layer -location [list 0 [track_position $west_pin_layer $y]] \
        -pin_size {0.192 0.024} -force_to_die_boundary
      set y [expr {$y + $step}]
    }
  }
}
place_west $west_north [expr {$core_y1 - 2.0}] -$west_pin_pitch
place_west $west_middle [expr {$die_height / 2.0}] -$west_pin_pitch
place_west $west_south [expr {$core_y0 + 2.0}] $west_pin_pitch

foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "pin [$bterm getName] has no place"
  }
}

write_db $flow_dir/floorplan.odb
