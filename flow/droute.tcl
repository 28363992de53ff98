source flow/config.tcl
set_thread_count $thread_count
read_db $flow_dir/groute.odb
read_guides $flow_dir/groute.guide

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -output_drc $report_dir/droute_drc.rpt \
  -verbose 1

write_db $flow_dir/route.odb
write_def $flow_dir/route.def
