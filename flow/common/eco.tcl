# POST-ROUTE REPAIR
# Master and location of every instance, and the pins on every net, taken
# before a repair, tell which cells and nets the repair changed.
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [net_pin_names $net]
  }
  return $pins
}

proc net_pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# Cells that the repair left as they were hold their place through the
# legalization, so that only new and resized cells move.
proc hold_unchanged_cells {states lock} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $states $name] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    if {[lindex [dict get $states $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus [expr {$lock ? "LOCKED" : "PLACED"}]
  }
}

# Signal nets whose pins changed, or that reach a cell that is new, resized
# or moved
proc touched_nets {states pins} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $states $name] && [dict get $states $name] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pin_names $net]} {
      dict set touched $name $net
    }
  }
  return [dict values $touched]
}

# Hold repair runs only where an end misses the margin, because it
# otherwise pads ends that already meet it.
proc repair_missed_hold {margin} {
  set worst [worst_slack -min]
  if {$worst >= $margin} {
    puts [format "repair: every end meets the hold margin (worst %.3f ns), no hold repair" $worst]
    return
  }
  repair_timing -hold -hold_margin $margin
}

proc count_hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Worst setup and hold slack and setup TNS at each corner, as a dict
proc slack_figures {} {
  set figures [dict create]
  foreach corner {slow fast} {
    dict set figures $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [total_negative_slack -max -corner $corner]]
  }
  return $figures
}

proc write_repair_report {file before after hold_before hold_after} {
  set lines [list [format "%-6s %-7s %12s %12s %12s" corner stage "setup (ns)" "hold (ns)" "setup TNS"]]
  foreach corner {slow fast} {
    foreach stage {before after} {
      lassign [dict get [set $stage] $corner] setup hold tns
      lappend lines [format "%-6s %-7s %12.3f %12.3f %12.3f" $corner $stage $setup $hold $tns]
    }
  }
  lappend lines [format "hold buffers: %d before, %d after" $hold_before $hold_after]
  puts [join $lines "\n"]
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
}
