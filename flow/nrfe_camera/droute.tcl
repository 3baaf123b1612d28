set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_camera/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

read_libraries {slow fast}
read_stage $build_dir/groute.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# DETAILED ROUTE
detailed_route -output_drc $reports/droute_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max

# FILL
# Plain fill only: the kit's decap cells break Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/routed.odb
write_def $build_dir/routed.def
