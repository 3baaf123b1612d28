set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl
source $flow_dir/nrfe_top/clock_groups.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

read_top_stage cts
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $trunk_layer_min-$trunk_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PARTITION ANTENNAS
# The partition abstract carries no antenna figures, so a diode goes beside
# each partition input and beside each gate that a partition output drives.
set diode [$db findMaster $antenna_cell]
set count 0
proc add_diode {iterm} {
  global block diode count
  lassign [$iterm getAvgXY] found x y
  set inst [odb::dbInst_create $block $diode "partition_antenna_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  incr count
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nrfe_camera"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          add_diode $load
        }
      }
    }
  }
}
puts "groute: $count diodes at partition pins"
global_connect
detailed_placement

# GLOBAL ROUTE
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_antennas -ratio_margin 30

# TIMING REPAIR
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt
global_connect
check_placement -verbose

write_db $::env(BUILD_DIR)/groute.odb

# REPORTS
estimate_parasitics -global_routing
report_slack_by_corner $reports/groute_slack.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/groute_paths.rpt
report_design_area > $reports/groute_area.rpt
report_design_area
