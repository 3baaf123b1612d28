set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_camera/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

read_libraries {slow fast}
read_stage $build_dir/repaired.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# CHECKS
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt

# Sign-off reads the DEF and netlist from final/. They are written before
# the extraction, which is free to drop the router's patches.
write_db $build_dir/final.odb
file mkdir $build_dir/final
write_def $build_dir/final/nrfe_camera.def
write_verilog $build_dir/final/nrfe_camera.v

# EXTRACTED TIMING
extract_corners {slow fast} $build_dir/parasitics final
report_slack_by_corner $reports/final_slack.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/final_paths.rpt
report_clock_skew -corner slow > $reports/final_clock.rpt
report_clock_latency -corner slow >> $reports/final_clock.rpt
report_clock_skew -corner fast >> $reports/final_clock.rpt
report_clock_latency -corner fast >> $reports/final_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area > $reports/final_area.rpt
if {[info exists ::env(SRAM_CLOCK_EARLY)]} {
  source $flow_dir/nrfe_camera/sram_clock.tcl
  sram_clock_report $reports/final_sram_clock.rpt "extracted, late at the slow corner and early at the fast corner"
}

# POWER AND IR
# A rough estimate at a flat input activity; sign-off takes the workload's.
# The top's TopMetal2 straps lie over the supply pins along their length.
set_power_activity -input -activity 0.2
report_power -corner slow > $reports/final_power.rpt
analyze_power_grid -net VDD -corner slow -source_type STRAPS -voltage_file $reports/final_ir_vdd.csv
analyze_power_grid -net VSS -corner slow -source_type STRAPS -voltage_file $reports/final_ir_vss.csv
