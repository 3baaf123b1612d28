# The partition comes as an abstract and, once characterized, a slow-corner view
proc read_top_libraries {} {
  set camera_libs {}
  if {[info exists ::env(CAMERA_LIB)] && $::env(CAMERA_LIB) ne ""} {
    set camera_libs [dict create slow $::env(CAMERA_LIB)]
  }
  read_libraries {slow} [list $::env(CAMERA_LEF)] $camera_libs
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc read_top_stage {name} {
  read_top_libraries
  read_db $::env(BUILD_DIR)/$name.odb
  read_sdc $::env(SDC)
}
