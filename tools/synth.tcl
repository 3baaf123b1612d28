# SETTINGS FROM THE ENVIRONMENT
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top [setting TOP]
set rtl_files [setting RTL_FILES]
set lib_files [setting LIB_FILES]
set lef_files [setting LEF_FILES]
set sdc_file [setting SDC_FILE]
set out_dir [setting OUT_DIR]
set effort [setting EFFORT medium]
file mkdir $out_dir

set_thread_count [setting THREADS 8]

# LIBRARIES
# The standard cells come first, since the first Liberty file sets the units.
read_liberty {*}$lib_files
read_lef {*}$lef_files

# The latch gate has no test enable and would stop the scan chains in shift.
# Delay cells are for hold repair in layout, latches and three-state drivers
# have no place in this design, and the kit's own flow bars dfrbp_2.
set dont_use [setting DONT_USE {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}]
set_dont_use $dont_use

# The RTL places the kit's scan clock gate itself, which the library marks as
# not for use. Synthesis infers no gates, because an inferred gate would get
# no test enable and stop the chains in shift.
unset_dont_use sg13g2_slgcp_1

if {[info exists ::env(WIRE_RC_FILE)] && $::env(WIRE_RC_FILE) ne ""} {
    flow_source $::env(WIRE_RC_FILE)
}

# REGISTERS
# Registers keep their names and their stored value, so the equivalence check
# pairs them one to one and the sign-off RTL check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set rtl_options {}
foreach box [setting BLACKBOXES none] {
    if {$box ne "none"} {
        lappend rtl_options -blackbox $box
    }
}
foreach parameter [setting PARAMETERS none] {
    if {$parameter ne "none"} {
        lappend rtl_options -parameter $parameter
    }
}
read_rtl -top $top {*}$rtl_options {*}$rtl_files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates placed by the RTL stay, also where an enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
# The stages guide the equivalence check.
file delete -force $out_dir/stages
synthesize -effort $effort -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 4 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv

# NETLIST
write_netlist $out_dir/$top.v
