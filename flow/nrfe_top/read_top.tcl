# The partition comes as its abstract and its slow and fast timing views
proc read_top_libraries {} {
  set views $::env(CAMERA_VIEWS)
  set camera_libs [dict create slow $views/nrfe_camera_slow.lib fast $views/nrfe_camera_fast.lib]
  read_libraries {slow fast} [list $::env(CAMERA_LEF)] $camera_libs
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Port budgets count from the tree's mean arrival from the tree stage on.
proc read_top_stage {name} {
  read_top_libraries
  read_db $::env(BUILD_DIR)/$name.odb
  set ::clock_tree_built [expr {$name ni {floorplan grid placed}}]
  read_sdc $::env(SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    pad_trunk_cells
  }
}

# The trunk buffers keep free sites beside them, so that the trunk's wide
# wires leave their pins without crowding the route of a neighbour's pin.
proc pad_trunk_cells {} {
  set cells [get_cells -quiet {clk_trunk_root clk_branch_*}]
  if {[llength $cells] > 0} {
    set_placement_padding -instances $cells -left $::trunk_padding -right $::trunk_padding
  }
}
