source flow/config.tcl
read_db $flow_dir/final.odb
write_abstract_lef -bloat_occupied_layers $flow_dir/views/$design_name.lef
