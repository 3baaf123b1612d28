set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_camera/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

read_libraries {slow fast}
read_stage $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PORT DIODES
# The top's wires to the pins are not seen here, so every input gets a
# diode beside its pin. Its name drops the brackets of a bus bit, because
# the SPEF escapes them and the timer then finds no such instance.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set inst [odb::dbInst_create $block $diode "port_diode_[string map {[ _ ] {}} [$bterm getName]]"]
  [$inst findITerm A] connect $net
  lassign [$bterm getFirstPinLocation] found x y
  $inst setLocation $x [expr {$y + 4000}]
  $inst setPlacementStatus PLACED
}
detailed_placement
global_connect

# GLOBAL ROUTE
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# TIMING REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement

write_db $build_dir/groute.odb

# REPORTS
estimate_parasitics -global_routing
report_slack_by_corner $reports/groute_slack.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/groute_paths.rpt
report_design_area > $reports/groute_area.rpt
report_design_area
