source flow/config.tcl
source flow/flow_constraints.tcl
set_thread_count $thread_count

set round 1
if {[info exists ::env(HOLD_ROUND)]} {
  set round $::env(HOLD_ROUND)
}

define_corners slow fast
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [concat [cell_libs SS {L R SL}] [macro_views lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat [cell_libs FF {L R SL}] [macro_views lib]] {
  read_liberty -corner fast $lib
}
read_db $flow_dir/eco_hold.odb
set ::clock_tree_built 1
read_flow_constraints
read_spef $flow_dir/eco_hold.spef

# hold of the buffered and routed design, extracted again
# The block keeps 10 ps. The check adds 1 ps for what this timing and sign-off's have been seen
# to part by: 0.8 ps at FF after R15's hold stage (sign-off read more) and 0.2 ps between the
# full runs R19 to R21, so a pass here leaves sign-off at 10 ps or more.
set hold_goal 10.0
set hold_check [expr {$hold_goal + 1.0}]

set report $report_dir/eco_hold_check_$round.rpt
sta::redirect_file_begin $report
puts "round $round: corners slow (SS) and fast (FF), scan_en free, extracted parasitics after the hold buffers"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
sta::redirect_file_end

set worst [worst_slack -min]
set worst_setup [worst_slack -max]
set slew_limit 300
set_max_transition $slew_limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set slew_over [regexp -all -line {\(VIOLATED\)} $slew_text]
set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
set endpoint [get_full_name [[$path_end vertex] pin]]
set line [format "hold_check: round %d, worst hold %.2f ps at %s, check %.1f ps" $round $worst $endpoint $hold_check]
append line [format ", setup %.2f ps, %d pins over %d ps of slew" $worst_setup $slew_over $slew_limit]

# a setup miss is not something another round of buffers mends
if {$worst_setup < 0} {
  puts "$line: setup missed"
  exit 1
}
if {$worst < $hold_check || $slew_over > 0} {
  puts "$line: under"
  exit 3
}
puts "$line: ok"
