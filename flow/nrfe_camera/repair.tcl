set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/trunk.tcl
source $flow_dir/nrfe_camera/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

read_libraries {slow fast}
read_stage $build_dir/routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED TIMING
extract_corners {slow fast} $build_dir/parasitics routed
set before [slack_figures]
set hold_before [count_hold_buffers]

# REPAIR
# The clock port's net keeps its buffer and its rule.
remove_fillers
set states [instance_states]
set pins [net_pins]
set_dont_touch [$clock_net getName]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_missed_hold $eco_hold_margin
hold_unchanged_cells $states 1
detailed_placement
hold_unchanged_cells $states 0
check_placement
unset_dont_touch [$clock_net getName]

# ROUTE THE CHANGES
set touched [touched_nets $states $pins]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt
set route_args [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max]
detailed_route -output_drc $reports/repair_route_drc.rpt {*}$route_args

# TRUNK
widen_trunk $clock_ndr $reports/repair_drc.rpt $route_args

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/repaired.odb

# REPORTS
extract_corners {slow fast} $build_dir/parasitics repaired
write_repair_report $reports/repair_slack.rpt $before [slack_figures] $hold_before [count_hold_buffers]
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/repair_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/repair_paths.rpt
