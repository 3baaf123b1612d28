set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_camera/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

read_libraries {slow fast}
read_stage $build_dir/placed.odb
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# CLOCK TREE
# The library's fanout limit of 8 holds on clock nets too.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16

# The clock port's own net, up to the first buffers, is routed at twice the
# width and spacing.
create_ndr -name $clock_ndr -width *2 -spacing *2
set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
assign_ndr -ndr $clock_ndr -net [$clock_net getName]

# Port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Hold at the SRAM inputs wants a margin.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

write_db $build_dir/cts.odb

# REPORTS
estimate_parasitics -placement
report_clock_skew -corner slow > $reports/cts_clock.rpt
report_clock_latency -corner slow >> $reports/cts_clock.rpt
report_clock_skew -corner fast >> $reports/cts_clock.rpt
report_clock_latency -corner fast >> $reports/cts_clock.rpt
report_slack_by_corner $reports/cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/cts_paths.rpt
report_design_area > $reports/cts_area.rpt
report_design_area
