source flow/config.tcl
read_db $flow_dir/final.odb
set lef $flow_dir/views/$design_name.lef
write_abstract_lef -bloat_occupied_layers $lef

set channel [open $lef]
set text [read $channel]
close $channel
set channel [open $lef w]
puts $channel "# written by flow/abstract.tcl from $flow_dir/final.odb"
puts -nonewline $channel $text
close $channel
