set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl
source $flow_dir/nrfe_top/clock_groups.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

# Release 2.0 finishes from the stage after its route ECO (FINISH_STAGE).
read_top_stage [env_or FINISH_STAGE repaired]
set block [ord::get_db_block]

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
write_def $build_dir/final/nrfe_top.def
write_verilog $build_dir/final/nrfe_top.v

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
hold_buffer_report $reports/final_hold_buffers.rpt
report_design_area

# POWER AND IR
# A rough estimate at a flat input activity, with the partitions as their
# views; sign-off takes the workload's. The supply taps are the sources.
set_power_activity -input -activity 0.2
report_power -corner slow > $reports/final_power.rpt
foreach net {VDD VSS} {
  set sources $reports/final_taps_[string tolower $net].csv
  set handle [open $sources w]
  set voltage [expr {$net eq "VDD" ? 1.08 : 0.0}]
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      set size [ord::dbu_to_microns [expr {min([$box getDX], [$box getDY])}]]
      puts $handle [format "%.3f, %.3f, %.3f, %.2f" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $size $voltage]
    }
  }
  close $handle
  analyze_power_grid -net $net -corner slow -vsrc $sources -voltage_file $reports/final_ir_[string tolower $net].csv
}
