set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

read_top_stage groute
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $trunk_layer_min-$trunk_layer_max

# FILL
# Plain fill only: the kit's decap cells break Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $reports/droute_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1
check_antennas -report_file $reports/droute_antenna.rpt

write_db $::env(BUILD_DIR)/routed.odb
