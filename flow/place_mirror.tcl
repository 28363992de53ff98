source flow/config.tcl
set_thread_count $thread_count
read_db $flow_dir/place_legal.odb

# optimize_mirroring visits nets of equal wire length in the order of their addresses, which
# after placement depend on thread timing. On a freshly read database the order repeats.
optimize_mirroring
check_placement -verbose

write_db $flow_dir/place.odb
write_def $flow_dir/place.def

save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/place.png
