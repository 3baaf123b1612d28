set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
set corner $::env(CORNER)
set output $::env(OUT)

# The SPEF of each corner is extracted as sign-off extracts it, with the
# corner's capacitance scale in its unit.
read_libraries $corner [env_or EXTRA_LEFS {}] [env_or EXTRA_LIBS {}]
read_def $::env(DEF)
set prefix [file dirname $output]/logs/[file rootname [file tail $output]]
extract_corners $corner [file dirname $prefix] [file tail $prefix]
file rename -force ${prefix}_$corner.spef $output
