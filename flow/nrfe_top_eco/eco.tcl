set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/trunk.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl
source $flow_dir/nrfe_top/clock_groups.tcl
source $flow_dir/nrfe_top_eco/patch.tcl
source $flow_dir/nrfe_top_eco/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

# START: THE ROUTED TOP OF RELEASE 1.0
read_top_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
pad_trunk_cells
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $trunk_layer_min-$trunk_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
extract_corners {slow fast} $build_dir/parasitics start
set before [slack_figures]
set hold_before [count_hold_buffers]

remove_fillers
set states [instance_states]
set pins [net_pins]
set start_cells [llength [$block getInsts]]

# FUNCTIONAL PATCH
# The changed registers' cones come from the synthesized netlist of the new
# RTL. Registers are found by name, the cones' gates are new cells.
source $::env(CONES)
index_registers
set created [create_registers $eco_registers]
map_leaves $eco_leaves
map_register_outputs $eco_registers
create_cells $eco_cells
set old_nets [connect_data_pins $eco_registers]
set removed [sweep_dead_logic $old_nets]
puts "eco: [llength $created] registers and [llength $eco_cells] cells added, [llength $removed] cells removed"

# New flops take a clock leaf, reset and scan enable with room on them, and
# join the chain in front of the register named for them.
place_new_cells [new_instances $states]
foreach {reference pattern} $chain_insertions {
  attach_register_pins $created $pattern $reference
}
set chains [insert_in_chains $created $chain_insertions]

# REPAIR AND LEGALIZATION
# Repair may size and buffer only the patch: its cells and the nets whose
# pins it changed. Every other cell and net of release 1.0 is held, because
# the timing seen here, on global-route estimates for the changed nets, would
# otherwise pad ends that met their margins at sign-off.
set patch_nets [touched_nets $states $pins]
set held_nets [held_nets $patch_nets]
set held_cells [held_cells $states]
set_dont_touch $held_nets
set_dont_touch $held_cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $held_cells
unset_dont_touch $held_nets
hold_unchanged_cells $states 1
detailed_placement
hold_unchanged_cells $states 0
check_placement

# ROUTE THE CHANGES
set touched [touched_nets $states $pins]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set route_args [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1]
detailed_route -output_drc $reports/eco_route_drc.rpt {*}$route_args

# ANTENNAS
# A rerouted net that breaks the ratio gets a diode and is routed again.
set violations [check_antennas -report_file $reports/eco_antenna.rpt]
if {$violations > 0} {
  repair_antennas
  detailed_route -output_drc $reports/eco_antenna_drc.rpt {*}$route_args
  check_antennas -report_file $reports/eco_antenna_after.rpt
}

# TRUNK
widen_trunk $trunk_ndr $reports/eco_drc.rpt $route_args

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/repaired.odb

# REPORTS
write_chain_report $::env(CHAIN_REPORT) $chains
extract_corners {slow fast} $build_dir/parasitics repaired
write_repair_report $reports/eco_slack.rpt $before [slack_figures] $hold_before [count_hold_buffers]
write_eco_figures $reports/eco_figures.rpt $states $start_cells [llength $touched]
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/eco_paths.rpt
