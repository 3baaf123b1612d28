# The partition comes as its abstract and its slow and fast timing views
proc read_top_libraries {} {
  set views $::env(CAMERA_VIEWS)
  check_partition_views $views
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

# A release whose partition build records its views (ABSTRACT_RECORD) stops
# on any other view, since both variants name the partition nrfe_camera.
proc check_partition_views {views} {
  if {![info exists ::env(ABSTRACT_RECORD)]} {
    return
  }
  set handle [open $::env(ABSTRACT_RECORD)]
  set recorded [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] >= 2} {
      dict set recorded [lindex $line 0] [lindex $line 1]
    }
  }
  close $handle
  set files [list lef $::env(CAMERA_LEF) slow $views/nrfe_camera_slow.lib fast $views/nrfe_camera_fast.lib \
    insertion $views/insertion.tcl]
  foreach {name path} $files {
    set sum [lindex [exec sha256sum $path] 0]
    if {![dict exists $recorded $name] || [dict get $recorded $name] ne $sum} {
      error "read_top: $path is not the partition view that $::env(ABSTRACT_RECORD) records"
    }
  }
  puts "read_top: partition views as recorded in $::env(ABSTRACT_RECORD)"
}
