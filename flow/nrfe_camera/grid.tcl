set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_camera/settings.tcl
set build_dir $::env(BUILD_DIR)

read_libraries slow
read_stage $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the partition's supply pins, and the rails reach
# them through stacked vias; the logic needs no Metal5 straps. The stacks
# keep Metal2 to Metal5 at least width, so that they close few tracks.
set block [ord::get_db_block]
set core_x0 [expr {[[$block getCoreArea] xMin] / 1000.0}]
set strap_offset [expr {$supply_offset - $core_x0}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $supply_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $supply_width}] -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2 -min_width_layers {Metal2 Metal3 Metal4 Metal5}

# STRIP GRID
# Metal5 straps run along each strip across its Metal4 supply pins.
define_pdn_grid -name strips -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid strips -layer Metal5 -width $strip_strap_width -pitch $strip_strap_pitch \
  -offset $strip_strap_offset
add_pdn_connect -grid strips -layers {Metal4 Metal5}
add_pdn_connect -grid strips -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/grid.odb
write_def $build_dir/grid.def
