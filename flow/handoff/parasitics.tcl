set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
set corner $::env(CORNER)
set output $::env(OUT)

read_libraries $corner [env_or EXTRA_LEFS {}] [env_or EXTRA_LIBS {}]
read_def $::env(DEF)
set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
extract_parasitics
write_spef $output.nominal

# CORNER CAPACITANCE
# The kit's rules hold one nominal model. Sign-off takes capacitance at 1.12
# times nominal for the slow corner and 0.88 for the fast one, so the SPEF's
# capacitance unit carries the same factor.
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set file [open $output.nominal]
set text [read $file]
close $file
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  error "$output.nominal has no capacitance unit of 1 PF"
}
set file [open $output w]
puts -nonewline $file $text
close $file
file delete $output.nominal
