# Port registers at the west and east edges are clocked early, straight off
# the trunk. The stage behind each of them sits half way to the partition
# clock, and everything else is balanced to the partitions' own insertion.
# Only data pins count, so that scan chains do not pull flops into a group.
proc data_cells {pins} {
  set cells {}
  foreach pin $pins {
    if {[get_property $pin name] eq "D"} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  return $cells
}

proc latency_groups {} {
  set west [data_cells [get_fanout -from [get_ports {cam*_valid cam*_line_start cam*_pixel*}] -endpoints_only]]
  set east [get_fanin -to [get_ports {view_*}] -startpoints_only -only_cells]
  set west_q [get_pins -of_objects $west -filter "direction == output"]
  set east_d [get_pins -of_objects $east -filter "name == D"]
  set behind_west [data_cells [get_fanout -from $west_q -endpoints_only]]
  set behind_east [get_fanin -to $east_d -startpoints_only -only_cells]

  set groups [dict create]
  foreach cell [concat $behind_west $behind_east] {
    dict set groups [sta::sta_to_db_inst $cell] middle
  }
  foreach cell [concat $west $east] {
    dict set groups [sta::sta_to_db_inst $cell] early
  }
  return $groups
}

# HOLD REPAIR
# The SRAM inputs want a wider hold margin than the other endpoints. A clock
# uncertainty on the SRAM clock pins gives them the difference, for the
# repair only. With missed_only, the repair runs only where an end misses
# its margin, because it otherwise pads ends that already meet it.
proc repair_hold {{missed_only 0}} {
  global hold_margin sram_hold_margin hold_uncertainty
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] $pins
  set worst [worst_slack -min]
  if {!$missed_only || $worst < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  } else {
    puts [format "repair: every end meets its hold margin (worst %.3f ns), no hold repair" $worst]
  }
  set_clock_uncertainty -hold $hold_uncertainty $pins
}

# HOLD BUFFERS
# Counts the hold buffers by the latency groups of the registers at both
# ends of their paths. The partitions' registers are balanced with the core
# group. A buffer whose paths all end on scan data pins sits on a scan hop.
proc hold_buffer_report {{file ""}} {
  set groups [latency_groups]
  set apb [dict create]
  foreach cell [all_registers -clock pclk -cells] {
    dict set apb [sta::sta_to_db_inst $cell] 1
  }
  set total 0
  set between 0
  set scan_between 0
  set pairs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr total
    set input [sta::db_to_sta_pin [$inst findITerm A]]
    set launch {}
    foreach cell [get_fanin -to $input -startpoints_only -only_cells] {
      lappend launch [register_group $groups $apb $cell]
    }
    set capture {}
    set scan 1
    foreach pin [get_fanout -from $input -endpoints_only] {
      set cell [get_cells -of_objects $pin]
      if {$cell eq ""} {
        set scan 0
        lappend capture port
        continue
      }
      lappend capture [register_group $groups $apb $cell]
      set name [get_property $pin lib_pin_name]
      if {$name ne "SCD" && ![string match scan_in* $name]} {
        set scan 0
      }
    }
    set launch [lsort -unique $launch]
    set capture [lsort -unique $capture]
    set key "[expr {$scan ? "scan" : "data"}] [join $launch +] to [join $capture +]"
    dict incr pairs $key
    set ends [lsort -unique [string map {partition core} [concat $launch $capture]]]
    if {[llength [lsearch -all -inline -not -exact $ends port]] > 1} {
      if {$scan} {
        incr scan_between
      } else {
        incr between
      }
    }
  }
  set lines [list [format "hold buffers: %d, of which %d on data paths and %d on scan hops between latency groups" \
    $total $between $scan_between]]
  foreach key [lsort [dict keys $pairs]] {
    lappend lines [format "  %-36s %5d" $key [dict get $pairs $key]]
  }
  puts [join $lines "\n"]
  if {$file ne ""} {
    set handle [open $file w]
    puts $handle [join $lines "\n"]
    close $handle
  }
}

# Latency group of a path's start or end cell: pclk registers go apart, and
# a port has none
proc register_group {groups apb cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    return port
  }
  if {[dict exists $groups $inst]} {
    return [dict get $groups $inst]
  }
  if {[dict exists $apb $inst]} {
    return pclk
  }
  if {[[$inst getMaster] getName] eq "nrfe_camera"} {
    return partition
  }
  return core
}
