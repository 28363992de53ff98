source flow/config.tcl
read_db $flow_dir/final.odb
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} runs/layout.png
