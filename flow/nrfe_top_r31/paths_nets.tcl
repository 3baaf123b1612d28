set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl

# WORST PATHS THROUGH THE CHANGED NETS
# In one mode, at both corners, with the finishing stage's extraction: the
# worst setup and hold path through every net whose wiring or pins the fix
# changed, so that the loads that reused nets gained are timed too.
read_top_libraries
read_db $::env(BUILD_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/parasitics/final_$corner.spef
}

set handle [open $::env(CHANGED_NETS)]
set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle

set out [open $::env(PATHS_REPORT) w]
puts $out [format "%-8s %-6s %-5s %-40s %10s  %s" mode corner check net "slack ns" "start -> end"]
set timed 0
foreach name $names {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {$net eq ""} {
    puts $out [format "%-8s %-6s %-5s %-40s %10s  %s" $::env(MODE) - - $name - "not in the final netlist"]
    continue
  }
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -through $net -path_delay $delay -corner $corner] 0]
      if {$path eq ""} {
        puts $out [format "%-8s %-6s %-5s %-40s %10s  %s" $::env(MODE) $corner $check $name - "no timed path"]
        continue
      }
      incr timed
      puts $out [format "%-8s %-6s %-5s %-40s %10.3f  %s -> %s" $::env(MODE) $corner $check $name \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $out
puts "paths: $timed paths through [llength $names] changed nets in $::env(MODE)"
