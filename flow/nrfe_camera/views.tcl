set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)

# One corner a session: with several loaded, every view would get the slow
# clock-to-output. The constraints leave the port drivers out here.
set ::env(TIMING_VIEW) 1
read_libraries $corner
read_stage $build_dir/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
extract_corners $corner $build_dir/parasitics views

file mkdir $build_dir/views
write_timing_model -library_name nrfe_camera_$corner $build_dir/views/nrfe_camera_$corner.lib

# INSERTION DELAY
# Mean late arrival at the flops' clock pins, without the SRAMs, as sign-off
# takes the mean clock arrival
if {$corner eq "slow"} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock pix_clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set insertion [expr {$total / $count}]
  set handle [open $build_dir/views/insertion.tcl w]
  puts $handle [format "set partition_insertion %.3f ;# ns, mean over %d flops at the slow corner" $insertion $count]
  close $handle
  puts [format "views: insertion delay %.3f ns over %d flops" $insertion $count]
}
