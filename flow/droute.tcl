source flow/config.tcl
set_thread_count $thread_count
read_db $flow_dir/groute.odb
read_guides $flow_dir/groute.guide

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -output_drc $report_dir/droute_drc.rpt -output_maze $report_dir/droute_maze.log \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# fill every row gap, keeping the taps; decaps after routing could break spacing to wires
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $flow_dir/route.odb
write_def $flow_dir/route.def
