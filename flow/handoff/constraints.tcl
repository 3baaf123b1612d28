set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl

# Port budgets refer to the routed clock tree, so the mode's constraints are
# read on the final layout and written out with their reference pins resolved.
read_libraries {slow fast} [env_or EXTRA_LEFS {}] [env_or EXTRA_LIBS {}]
read_def $::env(DEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -for_timing

write_sdc -digits 4 $::env(OUT)
