source flow/config.tcl
set_thread_count $thread_count
read_db $flow_dir/final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# side and place of every signal pin
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    lappend supplies "[$bterm getName] ([join [lsort -unique $layers] {, }])"
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "$name has [llength $pins] pins in $flow_dir/final.odb, the list takes one"
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] shapes in $flow_dir/final.odb, the list takes one"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMin] == [$die yMin]} {
    set side south
    set position $x
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
    set position $y
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
    set position $x
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set position $y
  } else {
    error [format "%s at (%.3f, %.3f) um is on no edge of the die" $name $x $y]
  }
  set direction [string tolower [$bterm getIoType]]
  set layer [[$box getTechLayer] getName]
  lappend rows [list $name $direction $side $layer $position $x $y]
}

# by side, then west to east and south to north
set side_rank {south 0 west 1 north 2 east 3}
set ranked {}
foreach row [lsort -real -index 4 $rows] {
  lappend ranked [list [dict get $side_rank [lindex $row 2]] $row]
}
set rows {}
foreach entry [lsort -integer -index 0 $ranked] {
  lappend rows [lindex $entry 1]
}

# south order against the interface document
if {[info exists ::env(INTERFACE_DOC)]} {
  set interface_doc $::env(INTERFACE_DOC)
}
set expected [south_pin_order $interface_doc]
set south {}
set others {}
foreach row $rows {
  lassign $row name direction side
  if {$side eq "south"} {
    lappend south $name
  } elseif {$side ne "west"} {
    lappend others "$name ($side)"
  }
}
if {[llength $others]} {
  error "[llength $others] pins are on neither the south nor the west edge: [join [lrange $others 0 4] {, }]"
}
if {[llength $south] != [llength $expected]} {
  error "[llength $south] pins on the south edge, $interface_doc lists [llength $expected]"
}
for {set index 0} {$index < [llength $south]} {incr index} {
  if {[lindex $south $index] ne [lindex $expected $index]} {
    error "south pin [expr {$index + 1}] from the west is [lindex $south $index], $interface_doc gives [lindex $expected $index]"
  }
}
puts "[llength $south] south pins in the order of $interface_doc, [expr {[llength $rows] - [llength $south]}] west pins"

# list
file mkdir $flow_dir/views
set channel [open $flow_dir/views/${design_name}_pins.txt w]
puts $channel "# written by flow/pin_list.tcl from $flow_dir/final.odb"
puts $channel "# position is the pin centre along its edge (x on the south edge, y on the west edge), x and y are the pin centre, all in um from the die origin"
puts $channel "# supply pins, not listed: [join $supplies {, }]"
puts $channel [format "# %-26s %-9s %-6s %-5s %10s %10s %10s" name direction side layer position x y]
foreach row $rows {
  puts $channel [format "%-28s %-9s %-6s %-5s %10.3f %10.3f %10.3f" {*}$row]
}
close $channel
