set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
set corner $::env(CORNER)

# One corner a session: with several loaded, every view would get the slow
# clock-to-output. The constraints leave the port drivers out here.
set ::env(TIMING_VIEW) 1
read_libraries $corner [env_or EXTRA_LEFS {}] [env_or EXTRA_LIBS {}]
read_def $::env(DEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set prefix [file dirname $::env(OUT)]/logs/[file rootname [file tail $::env(OUT)]]
extract_corners $corner [file dirname $prefix] [file tail $prefix]

# Test-mode models carry their mode in the library name
set mode [env_or MODE func]
set library $::env(LEVEL)_$corner
if {$mode ne "func"} {
  set library $::env(LEVEL)_${mode}_$corner
}
write_timing_model -library_name $library $::env(OUT)
