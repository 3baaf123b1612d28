set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl

# WORST PATHS THROUGH THE FIX
# In one mode, at both corners, with the finishing stage's extraction: the
# worst setup and hold path into and out of every new flop, and into every
# register whose next state the fix changed.
read_top_libraries
read_db $::env(BUILD_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/parasitics/final_$corner.spef
}

source $::env(ECO_EDITS)
set new_flops {}
foreach entry $eco_spares {
  set inst [[ord::get_db_block] findInst [lindex $entry 0]]
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend new_flops [list [$inst getName] [lindex $entry 1]]
  }
}
set ends {}
foreach entry $eco_ends {
  set name [lindex $entry 0]
  if {[string match {*$_*} $name]} {
    lappend ends $name
  } elseif {[string match spare_c* $name]} {
    # A gate of an earlier fix with one input moved: the registers it feeds
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
          lappend ends [string map {[ \\[ ] \\]} [[$load getInst] getName]]
        }
      }
    }
  }
}
set ends [lsort -unique $ends]

set handle [open $::env(PATHS_REPORT) w]
puts $handle [format "%-8s %-6s %-5s %-58s %10s  %s" mode corner check point "slack ns" "other end"]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    foreach item $new_flops {
      lassign $item name register
      foreach {direction option} {into -to out -from} {
        set pins [expr {$direction eq "into" ? [get_pins $name/D] : [get_cells $name]}]
        set path [lindex [find_timing_paths $option $pins -path_delay $delay -corner $corner] 0]
        if {$path eq ""} {
          error "paths: no $check path $direction $register at $corner"
        }
        set other [get_full_name [get_property $path [expr {$direction eq "into" ? "startpoint" : "endpoint"}]]]
        puts $handle [format "%-8s %-6s %-5s %-58s %10.3f  %s" $::env(MODE) $corner $check "$direction $register" \
          [get_property $path slack] $other]
      }
    }
    foreach name $ends {
      set path [lindex [find_timing_paths -to [get_pins $name/D] -path_delay $delay -corner $corner] 0]
      puts $handle [format "%-8s %-6s %-5s %-58s %10.3f  %s" $::env(MODE) $corner $check "into $name" \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
  }
}
close $handle
