set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl

read_top_stage floorplan

set tech [ord::get_db_tech]
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP LATTICE
# Read from the south-west partition's TopMetal1 pins. The floorplan set
# every partition a whole number of pitches from it.
foreach {name side column orient} $partitions {
  if {$side eq "south" && $column eq "west"} {
    set anchor [$block findInst $name]
  }
}
set anchor_x [um [[$anchor getBBox] xMin]]
set centres {}
foreach net {VDD VSS} {
  set list {}
  foreach mpin [[[$anchor getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && 2 * [$box getDY] > [[$anchor getMaster] getHeight]} {
        lappend list [expr {$anchor_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      }
    }
  }
  dict set centres $net [lsort -real -unique $list]
}
set pitch [expr {[lindex [dict get $centres VDD] 1] - [lindex [dict get $centres VDD] 0]}]
set vdd_x [expr {fmod([lindex [dict get $centres VDD] 0], $pitch)}]
set vss_x [expr {fmod([lindex [dict get $centres VSS] 0], $pitch)}]
if {$vss_x < $vdd_x} {
  set vss_x [expr {$vss_x + $pitch}]
}
puts [format "grid: straps at a pitch of %.2f um, VDD at %.2f um and VSS at %.2f um" $pitch $vdd_x $vss_x]

# TOP GRID
# pdngen draws straps in a layer's preferred direction, so TopMetal2 is
# declared vertical while the grid is drawn and set back afterwards.
set tm2 [$tech findLayer TopMetal2]
$tm2 setDirection VERTICAL

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $top_tm1_width -pitch $pitch \
  -offset $vdd_x -spacing [expr {$vss_x - $vdd_x - $top_tm1_width}] -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -pitch $pitch \
  -offset $vdd_x -spacing [expr {$vss_x - $vdd_x - $strap_width}] -starts_with POWER
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 3
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
define_pdn_grid -name partitions -macro -cells nrfe_camera -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMS
# The macros' supply pins run upright on Metal4, so Metal5 crosses them.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} -grid_over_boundary -halo 2
add_pdn_stripe -grid srams -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset 4
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen -dont_add_pins
$tm2 setDirection HORIZONTAL

# EDGE STRIPS
# Each strip holds two TopMetal2 buses, the outer rail next to the die edge.
# The outer rail's straps stop short of the inner bus and pass under it on
# TopMetal1. The inner rail's taps run to their bus on TopMetal2 through gaps
# in the outer bus, which continues under them on TopMetal1 along its whole
# length. A jumper under the outer bus holds too few TopVia2 cuts for a tap.
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set tm1 [$tech findLayer TopMetal1]
set tv2 [$tech findLayer TopVia2]

# The TopVia2 array rule, with the larger of its two enclosures
foreach rule [$tech getViaGenerateRules] {
  for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
    if {[[$rule getViaLayerRule $i] getLayer] eq $tv2} {
      set via_rule $rule
    }
  }
}
set via_enclosure 0.0
for {set i 0} {$i < [$via_rule getViaLayerRuleCount]} {incr i} {
  set layer_rule [$via_rule getViaLayerRule $i]
  if {[$layer_rule hasEnclosure]} {
    set via_enclosure [expr {max($via_enclosure, [um [lindex [$layer_rule getEnclosure] 0]])}]
  }
}

proc supply_wire {name} {
  set net [[ord::get_db_block] findNet $name]
  set wires [$net getSWires]
  if {[llength $wires] > 0} {
    return [lindex $wires 0]
  }
  return [odb::dbSWire_create $net ROUTED]
}

proc add_box {net layer x1 y1 x2 y2} {
  odb::dbSBox_create [supply_wire $net] $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] STRIPE
}

# A TopVia2 array that fills the overlap of a TopMetal1 and a TopMetal2 box
proc add_vias {net x1 y1 x2 y2} {
  global block tech tm1 tm2 tv2 via_rule via_enclosure
  set cut [um [$tv2 getWidth]]
  set space [um [$tv2 getSpacing]]
  set enclosure $via_enclosure
  set columns [expr {int(floor(($x2 - $x1 - 2 * $enclosure - $cut) / ($cut + $space))) + 1}]
  set rows [expr {int(floor(($y2 - $y1 - 2 * $enclosure - $cut) / ($cut + $space))) + 1}]
  if {$columns < 1 || $rows < 1} {
    error "grid: no room for a TopVia2 in $x1 $y1 $x2 $y2"
  }
  set name "strip_via_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule $via_rule
    set params [odb::dbViaParams]
    $params setBottomLayer $tm1
    $params setCutLayer $tv2
    $params setTopLayer $tm2
    $params setXCutSize [dbu $cut]
    $params setYCutSize [dbu $cut]
    $params setXCutSpacing [dbu $space]
    $params setYCutSpacing [dbu $space]
    $params setXBottomEnclosure [dbu $enclosure]
    $params setYBottomEnclosure [dbu $enclosure]
    $params setXTopEnclosure [dbu $enclosure]
    $params setYTopEnclosure [dbu $enclosure]
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
  }
  # Half a cut and half a cut spacing are whole grid steps, so an array
  # centred on the manufacturing grid keeps every cut on it.
  set grid [$tech getManufacturingGrid]
  set x [expr {round([dbu [expr {($x1 + $x2) / 2}]] / double($grid)) * $grid}]
  set y [expr {round([dbu [expr {($y1 + $y2) / 2}]] / double($grid)) * $grid}]
  odb::dbSBox_create [supply_wire $net] $via $x $y STRIPE
}

proc add_tap {net x1 y1 x2 y2} {
  global block tm2
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setIoType INOUT
    $bterm setSigType [[$block findNet $net] getSigType]
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $tm2 [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  $pin setPlacementStatus FIRM
}

# TopMetal2 straps of a net, redrawn from the given depth in the south strip
# to the same depth in the north strip
proc stretch_straps {net depth} {
  global tm2
  set found {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2 && [$box getDY] > [$box getDX]} {
        lappend found [list $wire $box [$box xMin] [$box xMax]]
      }
    }
  }
  set ranges {}
  foreach strap $found {
    lassign $strap wire box x1 x2
    odb::dbSBox_destroy $box
    odb::dbSBox_create $wire $tm2 $x1 [dbu $depth] $x2 [dbu [expr {$::die_height - $depth}]] STRIPE
    lappend ranges [list [um $x1] [um $x2]]
  }
  return [lsort -real -index 0 $ranges]
}

set outer_bus [list $edge_margin [expr {$edge_margin + $bus_width}]]
set inner_bus [list [expr {[lindex $outer_bus 1] + $bus_spacing}] [expr {[lindex $outer_bus 1] + $bus_spacing + $bus_width}]]
set strap_end [expr {[lindex $inner_bus 1] + $tm2_end_spacing}]
if {$edge_strip_height - $tm1_spacing - $strap_end < $via_overlap} {
  error "grid: buses of $bus_width um do not fit a strip of $edge_strip_height um"
}

# A jumper ends one spacing short of a partition, whose abstract closes
# TopMetal1 right up to its edge, and elsewhere joins the top's own strap.
proc jumper_end {edge x1 x2} {
  global block edge_strip_height tm1_spacing
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nrfe_camera"} {
      set box [$inst getBBox]
      lassign [strip_span $edge 0 $edge_strip_height] y1 y2
      set touches [expr {[um [$box yMin]] <= $y2 + 1.0 && [um [$box yMax]] >= $y1 - 1.0}]
      if {$touches && [um [$box xMin]] < $x2 && [um [$box xMax]] > $x1} {
        return [expr {$edge_strip_height - $tm1_spacing}]
      }
    }
  }
  return [expr {$edge_strip_height + 1.0}]
}

# Box from depth d1 to d2 below the edge
proc strip_span {edge d1 d2} {
  if {$edge eq "south"} {
    return [list $d1 $d2]
  }
  return [list [expr {$::die_height - $d2}] [expr {$::die_height - $d1}]]
}

# Inner rail straps run onto the inner bus, outer rail straps end short of it
set inner_straps [stretch_straps $inner_rail [lindex $inner_bus 0]]
set outer_straps [stretch_straps $outer_rail $strap_end]

# Three taps per rail and edge. An inner rail tap sits one and a half pitches
# east of an outer rail tap, on one of its own straps.
set outer_lattice [expr {$outer_rail eq "VDD" ? $vdd_x : $vss_x}]
set outer_taps {}
set inner_taps {}
foreach share {0.1667 0.5 0.8333} {
  set outer_x [expr {$outer_lattice + round(($share * $die_width - $outer_lattice) / $pitch) * $pitch}]
  lappend outer_taps $outer_x
  lappend inner_taps [expr {$outer_x + 1.5 * $pitch}]
}

# TopMetal2 pieces of the outer bus, between the inner rail's taps
set outer_pieces {}
set piece_start $edge_margin
foreach inner_x [lsort -real $inner_taps] {
  lappend outer_pieces [list $piece_start [expr {$inner_x - $tap_width / 2 - $tm2_end_spacing}]]
  set piece_start [expr {$inner_x + $tap_width / 2 + $tm2_end_spacing}]
}
lappend outer_pieces [list $piece_start [expr {$die_width - $edge_margin}]]

# Stitching arrays along the outer bus stay about a pitch long, and half a cut
# spacing short of each other so that cuts of neighbouring arrays keep theirs.
set stitch_gap [expr {[um [$tv2 getSpacing]] / 2}]

foreach edge {south north} {
  # outer bus on both layers
  lassign [strip_span $edge {*}$outer_bus] y1 y2
  add_box $outer_rail $tm1 $edge_margin $y1 [expr {$die_width - $edge_margin}] $y2
  foreach piece $outer_pieces {
    lassign $piece x1 x2
    add_box $outer_rail $tm2 $x1 $y1 $x2 $y2
    set count [expr {int(ceil(($x2 - $x1) / $pitch))}]
    set length [expr {($x2 - $x1) / $count}]
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$x1 + $i * $length}]
      add_vias $outer_rail [expr {$x + $stitch_gap}] $y1 [expr {$x + $length - $stitch_gap}] $y2
    }
  }

  # inner bus
  lassign [strip_span $edge {*}$inner_bus] y1 y2
  add_box $inner_rail $tm2 $edge_margin $y1 [expr {$die_width - $edge_margin}] $y2

  # outer rail straps jump under the inner bus
  foreach strap $outer_straps {
    lassign $strap x1 x2
    set reach [jumper_end $edge $x1 $x2]
    lassign [strip_span $edge [lindex $outer_bus 0] $reach] y1 y2
    add_box $outer_rail $tm1 $x1 $y1 $x2 $y2
    lassign [strip_span $edge $strap_end [expr {min($reach, $edge_strip_height - $tm1_spacing)}]] y1 y2
    add_vias $outer_rail $x1 $y1 $x2 $y2
  }

  # Inner rail straps also land on TopMetal1 under their bus through a
  # TopVia2 array, as the outer rail's straps do. The sign-off IR solver does
  # not join a TopMetal2 strap to a TopMetal2 bus at the strap's lower end,
  # so without the arrays it cuts the south strip off the inner rail's straps.
  foreach strap $inner_straps {
    lassign $strap x1 x2
    set reach [jumper_end $edge $x1 $x2]
    lassign [strip_span $edge [lindex $inner_bus 0] $reach] y1 y2
    add_box $inner_rail $tm1 $x1 $y1 $x2 $y2
    lassign [strip_span $edge [lindex $inner_bus 0] [expr {min($reach, $edge_strip_height - $tm1_spacing)}]] y1 y2
    add_vias $inner_rail $x1 $y1 $x2 $y2
  }

  # taps
  foreach outer_x $outer_taps {
    set x1 [expr {$outer_x - $tap_width / 2}]
    set x2 [expr {$outer_x + $tap_width / 2}]
    lassign [strip_span $edge 0 [lindex $outer_bus 1]] y1 y2
    add_box $outer_rail $tm2 $x1 $y1 $x2 $y2
    lassign [strip_span $edge 0 $tap_depth] y1 y2
    add_tap $outer_rail $x1 $y1 $x2 $y2
  }
  foreach inner_x $inner_taps {
    set x1 [expr {$inner_x - $tap_width / 2}]
    set x2 [expr {$inner_x + $tap_width / 2}]
    lassign [strip_span $edge 0 [lindex $inner_bus 1]] y1 y2
    add_box $inner_rail $tm2 $x1 $y1 $x2 $y2
    lassign [strip_span $edge 0 $tap_depth] y1 y2
    add_tap $inner_rail $x1 $y1 $x2 $y2
  }
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# TM2.bR: a TopMetal2 line wider than 5 um keeps 5 um from any other that
# runs beside it for over 50 um. Shapes that touch belong to one line.
set lines {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2} {
        lappend lines [list $net [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
}
set faults 0
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $lines $i] net_a ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $lines $j] net_b bx1 by1 bx2 by2
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {$gap_x > 0 && $gap_y < 0} {
      set gap $gap_x
      set run [expr {min($ay2, $by2) - max($ay1, $by1)}]
    } elseif {$gap_y > 0 && $gap_x < 0} {
      set gap $gap_y
      set run [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    } else {
      continue
    }
    set wide [expr {min($ax2 - $ax1, $ay2 - $ay1) > 5.0 || min($bx2 - $bx1, $by2 - $by1) > 5.0}]
    if {$wide && $run > 50.0 && $gap < 5.0} {
      puts [format "grid: TM2.bR %s at %.2f %.2f and %s at %.2f %.2f, %.2f um apart over %.2f um" \
        $net_a $ax1 $ay1 $net_b $bx1 $by1 $gap $run]
      incr faults
    }
  }
}
if {$faults > 0} {
  error "grid: $faults TopMetal2 lines break TM2.bR"
}
puts "grid: TM2.bR holds on $count TopMetal2 shapes"

write_db $::env(BUILD_DIR)/grid.odb
write_def $::env(BUILD_DIR)/grid.def
