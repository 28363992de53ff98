source flow/config.tcl
set_thread_count $thread_count
read_libraries
read_db $flow_dir/eco_hold.odb

# fill without decap, whose metal could break spacing to the routed wires
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# rows are full when the cells cover their area exactly, check_placement having ruled out overlaps
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  incr cell_area [expr {[$box getDX] * [$box getDY]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
set dbu [$block getDbUnitsPerMicron]
if {$cell_area != $row_area} {
  error [format "rows hold %.3f um2 of cells in %.3f um2" \
    [expr {double($cell_area) / $dbu / $dbu}] [expr {double($row_area) / $dbu / $dbu}]]
}
if {$taps == 0} {
  error "no tap cells in $flow_dir/eco_hold.odb"
}
puts "rows full, $taps taps"

write_db $flow_dir/final.odb
write_def $flow_dir/final.def

# netlists
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_physical.v

# the sdc's port budgets follow the clock arrival, so it is written from the extracted layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/sealskin_ofe_func.sdc
write_sdc -no_timestamp $flow_dir/final.sdc
