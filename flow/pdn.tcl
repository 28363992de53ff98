source flow/config.tcl
set_thread_count $thread_count
read_libraries
read_db $flow_dir/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed from the M7 straps that the SoC meets on M8
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.544 -pitch $m7_strap_pitch -offset 2.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart where the rules want 45, so the array is spread out
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macro grids reach the macros' M4 supply bars from M5
define_pdn_grid -name window -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5} \
  -grid_over_boundary
add_pdn_stripe -grid window -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid window -layers {M4 M5}
add_pdn_connect -grid window -layers {M5 M6}

define_pdn_grid -name average -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {0.5 0.5 0.5 0.5} \
  -grid_over_boundary
add_pdn_stripe -grid average -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid average -layers {M4 M5}
add_pdn_connect -grid average -layers {M5 M6}

pdngen

check_power_grid -net VDD -error_file $report_dir/pdn_VDD.rpt
check_power_grid -net VSS -error_file $report_dir/pdn_VSS.rpt

write_db $flow_dir/pdn.odb
