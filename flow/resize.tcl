source flow/config.tcl
source flow/flow_constraints.tcl
set_thread_count $thread_count
read_libraries
read_db $flow_dir/scan.odb
read_flow_constraints

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# first round on LVT and RVT only
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_SL}
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10000
report_worst_slack -max -digits 1

# SLVT only where LVT left a miss, and the share is reported against the 32% cap
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use *_SL
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10000
}

detailed_placement

# mirroring and the stage's report follow in flow/resize_mirror.tcl, a process of its own
write_db $flow_dir/resize_legal.odb
