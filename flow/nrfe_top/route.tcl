set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl

read_top_stage cts
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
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
puts "route: $count diodes at partition pins"
global_connect
detailed_placement

# GLOBAL ROUTE
global_route -congestion_report_file $::env(BUILD_DIR)/route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_antennas -ratio_margin 30

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# FILL AND DETAILED ROUTE
filler_placement $fill_cells
global_connect
detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt -verbose 1
check_antennas

write_db $::env(BUILD_DIR)/route.odb
write_def $::env(BUILD_DIR)/route.def

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
