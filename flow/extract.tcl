source flow/config.tcl
set_thread_count $thread_count
read_db $flow_dir/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/route.spef
