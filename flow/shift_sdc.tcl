source flow/config.tcl
set_thread_count $thread_count
read_libraries
read_db $flow_dir/final.odb

# parasitics, as for the functional sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
close [file tempfile spef ${design_name}_shift.spef]
write_spef $spef
read_spef $spef
file delete $spef

proc all_procs {namespace} {
  set names [info procs ${namespace}::*]
  foreach child [namespace children $namespace] {
    lappend names {*}[all_procs $child]
  }
  return $names
}

# The port budgets come from the sign-off helper procedures, which the constraints source. The
# procedures that reading them adds are those the written file must not call.
set known [all_procs ""]
set ::clock_tree_built 1
read_sdc constraints/sealskin_ofe_shift.sdc
set helpers {}
foreach name [all_procs ""] {
  if {$name ni $known && ![string match ::tcl::* $name]} {
    lappend helpers $name
  }
}
puts "helper procedures defined by the constraints: [llength $helpers] ([join [lsort $helpers] {, }])"
set channel [open constraints/sealskin_ofe_shift.sdc]
set sources [regexp -all -line {^\s*source\M} [read $channel]]
close $channel
if {$sources && ![llength $helpers]} {
  error "constraints/sealskin_ofe_shift.sdc sources a file but no new procedure was found, so the written sdc cannot be checked"
}

close [file tempfile written ${design_name}_shift.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written

# check for sourced files and helper calls, counting lines as in the view with its title line
set patterns {{^\s*source\M} {[[;\{]\s*source\M}}
foreach name $helpers {
  set tail [namespace tail $name]
  set qualifier [string trimleft [namespace qualifiers $name] :]
  if {$qualifier eq ""} {
    lappend patterns "\\m$tail\\M"
  } else {
    lappend patterns "\\m${qualifier}::$tail\\M"
  }
}
set faults {}
set number 1
foreach line [split $text \n] {
  incr number
  foreach pattern $patterns {
    if {[regexp -- $pattern $line]} {
      lappend faults "line $number: [string range $line 0 99]"
      break
    }
  }
}
if {[llength $faults]} {
  error "lines of the written shift-mode sdc that source a file or call a helper procedure: [llength $faults], first [lindex $faults 0]"
}

file mkdir $flow_dir/views
set sdc $flow_dir/views/${design_name}_shift.sdc
set channel [open $sdc w]
puts $channel "# written by flow/shift_sdc.tcl from $flow_dir/final.odb"
puts -nonewline $channel $text
close $channel
puts "$sdc: [llength [split $text \n]] lines, no sourced file and none of [llength $helpers] helper procedures"
