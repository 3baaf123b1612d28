set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl

set level    $::env(LEVEL)
set database $::env(STAGE_DB)
set sdc      $::env(SDC)
set drc_file [env_or DRC_REPORT ""]
set pending  [env_or PENDING signoff/pending]
set routed   [expr {$drc_file ne ""}]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "GATE FAIL $text"
}

# Rows of the pending list that name this level's check, such as nrfe_top:slack
proc listed {check} {
  global pending level
  if {![file exists $pending]} {
    return 0
  }
  set handle [open $pending]
  set rows [split [read $handle] "\n"]
  close $handle
  foreach row $rows {
    set key [lindex [split [string trim $row]] 0]
    if {[string match "$level:$check*" $key] || [string match "$level:\\*" $key]} {
      return 1
    }
  }
  return 0
}

read_libraries {slow fast} [split [env_or EXTRA_LEFS ""]] [env_or EXTRA_LIBS ""]
read_stage $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# MACROS
# Every block instance is placed, lies inside the core, on the manufacturing
# grid, and overlaps no other block instance.
set grid [expr {round([$tech getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "GATE macros [llength $macros] checked"

# SUPPLIES
# Every supply pin of every instance is on a supply net.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}

# PLACEMENT
if {[catch {check_placement} message]} {
  fail "placement: $message"
}

if {$routed} {
  # ROUTING
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "GATE unrouted nets $unrouted"
  if {$unrouted > 0} {
    fail "$unrouted signal nets are not routed"
  }

  if {![file exists $drc_file]} {
    fail "router violation report $drc_file is missing"
  } else {
    set handle [open $drc_file]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    puts "GATE router violations $markers"
    if {$markers > 0 && ![listed routing]} {
      fail "$markers router violations"
    }
  }
}

# TIMING
set ::clock_tree_built $routed
read_constraints $sdc
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_corners {slow fast} [env_or GATE_DIR [file dirname $database]]/parasitics gate
} else {
  estimate_parasitics -placement
}
foreach {corner kind} {slow max fast min} {
  set slack [worst_slack -$kind -corner $corner]
  puts [format "GATE worst %s slack at %s: %.3f ns" [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack]
  if {$slack < 0 && ![listed slack]} {
    fail [format "negative %s slack %.3f ns at %s" [expr {$kind eq "max" ? "setup" : "hold"}] $slack $corner]
  }
}

if {[llength $failures] > 0} {
  puts "GATE $level FAIL ([llength $failures])"
  exit 1
}
puts "GATE $level PASS"
