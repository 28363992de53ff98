source flow/config.tcl
set_thread_count $thread_count

# one corner a session, since a session with several gives the fast model the slow clock-to-output
set corner $::env(CORNER)
set libraries [dict get {slow SS typical TT fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs $libraries {L R SL}] [macro_views lib]] {
  read_liberty $lib
}
read_db $flow_dir/final.odb

set view_dir $flow_dir/views
set spef $view_dir/${design_name}_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# write_timing_model would count the inputs' driving cell into every arc, so the model's sdc leaves it out
set channel [open constraints/sealskin_ofe_func.sdc]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $channel] {}]
close $channel
set model_sdc $view_dir/${design_name}_${corner}_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $view_dir/${design_name}_$corner.lib
