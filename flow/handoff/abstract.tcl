set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl

read_libraries slow [env_or EXTRA_LEFS {}]
read_def $::env(DEF)
write_abstract_lef -bloat_occupied_layers $::env(OUT)
