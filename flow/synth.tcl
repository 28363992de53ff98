yosys -import
source flow/config.tcl

file mkdir $report_dir
set cell_lib_files [cell_libs SS $synth_vts]
set seq_lib [lindex [cell_libs SS L] end]

set liberty_args {}
foreach lib $cell_lib_files {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
set stat_args $liberty_args
foreach lib [macro_views lib] {
  read_liberty -lib $lib
  lappend stat_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

read_slang -D SYNTHESIS --keep-hierarchy --top $design_name --ignore-assertions {*}$::env(DESIGN_FILES)
hierarchy -check -top $design_name

# The delay lines' arrays come in as memories. Mapped to registers before any pass can merge
# their write ports, each word keeps the name that it has in the RTL, as the comparison with
# the RTL needs.
yosys proc
yosys memory_collect
yosys memory_map

# units stay whole until the count by unit is written; shared pieces fold into them
foreach name [tee -q -s result.string select -list $design_name/t:* %M] {
  if {[string first / $name] < 0} {
    setattr -mod -set keep_hierarchy 1 $name
  }
}

synth -top $design_name -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge
yosys rename -wire -suffix _reg t:\$_*DFF*

# gate every enable register group that the RTL left ungated
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
yosys rename -enumerate -pattern clock_gate_% t:$clock_gate_cell

# DFFHQx4 has Q but no scan twin, so only the QN flops are offered
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

set constr_file $flow_dir/synth.constr
set channel [open $constr_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
# map for delay with a target below the period, which leaves room for wires and
# the scan mux; abc's default script maps wide adders into near-ripple chains
abc -script flow/abc.script -constr $constr_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

tee -o $report_dir/synth_cells_by_unit.txt stat -top $design_name {*}$stat_args

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# inferred gates get scan_en on their test enable, as the RTL's own gates do
foreach gate [split [string trim [tee -q -s result.string select -list t:$clock_gate_cell]] \n] {
  connect -port [lindex [split $gate /] end] SE scan_en
}

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v
