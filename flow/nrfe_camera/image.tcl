set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
foreach lef [library_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, strips and pins; the supply grid would hide the cells.
set draw {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1200 [file normalize $::env(IMAGE)]
}
gui::show $draw false
