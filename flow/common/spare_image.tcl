set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl

foreach lef [concat [library_lefs] [split [env_or EXTRA_LEFS ""]]] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Spare cells in yellow over the placed cells; wires and the grid would hide them.
set draw {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/Metal1" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name spare_* -highlight 0
  save_image -width [env_or IMAGE_WIDTH 1000] [file normalize $::env(IMAGE_PNG)]
}
gui::show $draw false
