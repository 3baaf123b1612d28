set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/trunk.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl
source $flow_dir/nrfe_top/clock_groups.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

read_top_stage routed
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $trunk_layer_min-$trunk_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED TIMING
extract_corners {slow fast} $build_dir/parasitics routed
set before [slack_figures]
set hold_before [count_hold_buffers]

# REPAIR
# The trunk nets keep their buffers and their rule.
remove_fillers
set states [instance_states]
set pins [net_pins]
set trunk_nets {}
foreach net [$block getNets] {
  set ndr [$net getNonDefaultRule]
  if {$ndr ne "NULL" && [$ndr getName] eq $trunk_ndr} {
    lappend trunk_nets [$net getName]
  }
}
set_dont_touch $trunk_nets
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold 1
hold_unchanged_cells $states 1
detailed_placement
hold_unchanged_cells $states 0
check_placement
unset_dont_touch $trunk_nets

# ROUTE THE CHANGES
set touched [touched_nets $states $pins]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt
set route_args [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1]
detailed_route -output_drc $reports/repair_route_drc.rpt {*}$route_args

# TRUNK
widen_trunk $trunk_ndr $reports/repair_drc.rpt $route_args

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/repaired.odb

# REPORTS
extract_corners {slow fast} $build_dir/parasitics repaired
write_repair_report $reports/repair_slack.rpt $before [slack_figures] $hold_before [count_hold_buffers]
hold_buffer_report $reports/repair_hold_buffers.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/repair_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/repair_paths.rpt
