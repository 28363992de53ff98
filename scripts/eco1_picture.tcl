source flow/config.tcl
read_db $flow_dir/final.odb
set block [ord::get_db_block]

# boxes of the macros, the release's cells and the ECO's cells, for scripts/eco1_picture.py
set new_patterns {eco1_* u_gather.clamp_count* u_regs.clamped* u_gather.u_count_gate.* u_regs.u_clamped_gate.*}
set channel [open $flow_dir/reports/eco1_boxes.txt w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } else {
    foreach pattern $new_patterns {
      if {[string match $pattern [$inst getName]]} {
        set kind new
      }
    }
  }
  set box [$inst getBBox]
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
