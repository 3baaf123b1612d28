set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl

foreach lef [concat [library_lefs] [list $::env(CAMERA_LEF)]] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width [env_or IMAGE_WIDTH 1400] $::env(IMAGE_PNG)
