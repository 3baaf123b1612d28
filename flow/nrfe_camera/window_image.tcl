set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl

foreach lef [library_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Window flops in yellow, the entry and candidate clock gates in the next
# colours, over the placed cells
set draw {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/Metal1" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name u_resampler.window* -highlight 0
  select -type Inst -name u_resampler.entry*u_entry_gate* -highlight 1
  select -type Inst -name u_resampler.tap*u_candidate_gate* -highlight 2
  save_image -width 1000 [file normalize $::env(IMAGE_PNG)]
}
gui::show $draw false
