set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_camera/settings.tcl

# WORST PATHS OF THE WINDOW IN PLACE
# In func at both corners, with the finishing stage's extraction: the worst
# setup and hold path into each group of registers and clock-gate enables
# that release 3.0 adds or changes in the resampler.
read_libraries {slow fast}
read_stage $::env(BUILD_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/parasitics/final_$corner.spef
}

set groups {
  "tap entries"             u_resampler.tap_entry*            D
  "tap-select candidates"   u_resampler.tap*.u_select.candidate*  D
  "window entries"          u_resampler.window*               D
  "entry gate enables"      u_resampler.entry*.u_entry_gate.u_cell  GATE
  "candidate gate enables"  u_resampler.tap*.u_candidate_gate.u_cell  GATE
  "write pointer"           u_resampler.write_pointer*        D
  "group enables"           u_resampler.group_enable*         D
  "edge entries"            {u_resampler.first_entry* u_resampler.last_entry*}  D
}

set handle [open $::env(PATHS_REPORT) w]
puts $handle [format "%-24s %-5s %-5s %6s %10s  %-44s %s" group corner check pins "slack ns" startpoint endpoint]
foreach {name pattern pin} $groups {
  set pins [get_pins -quiet [lmap cell [get_cells -quiet $pattern] {string cat [get_full_name $cell] / $pin}]]
  if {[llength $pins] == 0} {
    error "paths: no pins for $name ($pattern)"
  }
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -to $pins -path_delay $delay -corner $corner] 0]
      if {$path eq ""} {
        error "paths: no $check path into $name at $corner"
      }
      puts $handle [format "%-24s %-5s %-5s %6d %10.3f  %-44s %s" $name $corner $check [llength $pins] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $handle
