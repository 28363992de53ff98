source flow/config.tcl
set_thread_count $thread_count

# route.odb by default; the hold stage extracts each of its rounds
set stage route
if {[info exists ::env(EXTRACT_STAGE)]} {
  set stage $::env(EXTRACT_STAGE)
}
read_db $flow_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$stage.spef
