set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl

# Port budgets refer to the routed clock tree, so the mode's constraints are
# read on the final layout and written out with their reference pins resolved.
read_libraries {slow fast} [env_or EXTRA_LEFS {}] [env_or EXTRA_LIBS {}]
read_def $::env(DEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
extract_corners {slow fast} [file dirname $::env(OUT)]/logs [file rootname [file tail $::env(OUT)]]

write_sdc -digits 4 $::env(OUT)
