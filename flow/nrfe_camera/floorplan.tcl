set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/nrfe_camera/settings.tcl
set build_dir $::env(BUILD_DIR)

read_libraries slow
read_netlist $::env(NETLIST) $design_name
read_constraints $::env(SDC)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# CELL AREA
# Counted with scan flops, which replace the plain ones below
set cell_area 0.0
foreach band $bands {
  set band_area([lindex $band 0]) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  set cell_area [expr {$cell_area + $area}]
  foreach band $bands {
    if {[match_any [$inst getName] [lindex $band 1]]} {
      set band_area([lindex $band 0]) [expr {$band_area([lindex $band 0]) + $area}]
    }
  }
}
set scan_area [scan_swap_area $scan_exclude]
set cell_area [expr {$cell_area + $scan_area}]
puts [format "floorplan: cell area %.0f um2, of which %.0f for scan" $cell_area $scan_area]

# OUTLINE
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
set core_x0 [snap_up $die_margin $site_width]
set core_y0 [snap_up $die_margin $row_height]

# Rows lost to one strip: the macro and its halos, out to whole rows and sites
proc blocked_rect {x y width height} {
  global core_x0 core_x1 core_y0 halo_side halo_pin_edge site_width row_height
  set x0 [expr {$core_x0 + [snap_down [expr {$x - $halo_side - $core_x0}] $site_width]}]
  set y0 [expr {$core_y0 + [snap_down [expr {$y - $halo_pin_edge - $core_y0}] $row_height]}]
  set y1 [expr {$core_y0 + [snap_up [expr {$y + $height + $halo_pin_edge - $core_y0}] $row_height]}]
  return [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] $core_x1 $y1]
}

proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# Stacks the strips from the pin edge up with the given band heights, and
# returns {name master orientation x y width height} for each.
proc stack_strips {heights} {
  global strips core_x0 core_x1 core_y0 halo_pin_edge channel row_height site_width unit
  set y $core_y0
  set placed {}
  set previous_orient ""
  set band_index 0
  foreach strip $strips {
    lassign $strip pattern master_pattern orient band
    set master [lindex [get_masters $master_pattern] 0]
    set width [expr {double([$master getWidth]) / $unit}]
    set height [expr {double([$master getHeight]) / $unit}]
    if {$orient eq "R0" && $previous_orient ne "MX"} {
      set y [expr {$y + [lindex $heights $band_index] + $halo_pin_edge}]
      incr band_index
    } elseif {$orient eq "MX" && $previous_orient eq "R0"} {
      set y [expr {$y + $channel}]
    } elseif {$orient eq "R0" && $previous_orient eq "MX"} {
      set y [expr {$y + $halo_pin_edge + [lindex $heights $band_index] + $halo_pin_edge}]
      incr band_index
    }
    set y [expr {$core_y0 + [snap_up [expr {$y - $core_y0}] $row_height]}]
    set x [expr {$core_x0 + [snap_down [expr {$core_x1 - $width - $core_x0}] $site_width]}]
    lappend placed [list $pattern [$master getName] $orient $x $y $width $height]
    set y [expr {$y + $height}]
    set previous_orient $orient
  }
  return $placed
}

proc get_masters {pattern} {
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match $pattern [$master getName]]} {
        lappend found $master
      }
    }
  }
  if {$found eq {}} {
    error "no master matches $pattern"
  }
  return $found
}

proc strip_top {placed} {
  set top 0
  foreach item $placed {
    lassign $item pattern master orient x y width height
    set top [expr {max($top, $y + $height)}]
  }
  return $top
}

proc blocked_area {placed} {
  set top [strip_top $placed]
  set rects {}
  foreach item $placed {
    lassign $item pattern master orient x y width height
    set rect [blocked_rect $x $y $width $height]
    lset rect 3 [expr {min([lindex $rect 3], $top)}]
    lappend rects $rect
  }
  return [union_area $rects]
}

# WIDTH AND HEIGHT
# The width starts from the strips and the column and grows by strap pitches
# until the height that the cells need at the target utilization fits the
# die relation. The die relation then sets the height, and the bands share
# what is left over after their least heights.
set minimum_heights {}
foreach band $bands {
  lappend minimum_heights $band_height_min
}
set die_width [snap_up [expr {$column_width_min + $halo_side + $strip_width + 2 * $die_margin}] $strap_pitch]
# A respin that must keep a released outline gives its width, and the cells
# then take what utilization that width leaves.
set fixed_width [info exists ::env(PARTITION_WIDTH)]
if {$fixed_width} {
  set die_width $::env(PARTITION_WIDTH)
}
while 1 {
  set core_x1 [expr {$core_x0 + [snap_down [expr {$die_width - $die_margin - $core_x0}] $site_width]}]
  set strip_x [expr {$core_x0 + [snap_down [expr {$core_x1 - $strip_width - $core_x0}] $site_width]}]
  set core_width [expr {$core_x1 - $core_x0}]
  set trial [stack_strips $minimum_heights]
  set needed [expr {($cell_area / $utilization + [blocked_area $trial]) / $core_width + 2 * $core_y0}]

  lassign [die_outline $die_width] top_width top_core
  set die_height [snap_down [expr {($top_core - $band_height) / 2}] $row_height]
  puts [format "floorplan: %.2f um wide needs %.2f um, the die allows %.2f um" $die_width $needed $die_height]
  if {$needed <= $die_height || $fixed_width} {
    break
  }
  set die_width [expr {$die_width + $strap_pitch}]
}
set core_y1 [expr {$die_height - $core_y0}]
set top_band [expr {$top_core - 2 * $die_height}]

set unit_total 0.0
foreach band_item $bands {
  set unit_total [expr {$unit_total + $band_area([lindex $band_item 0])}]
}
set extra [expr {$core_y1 - [strip_top $trial]}]
for {set round 0} {$round < 4} {incr round} {
  set heights {}
  foreach band_item $bands {
    set share [expr {$unit_total > 0 ? $band_area([lindex $band_item 0]) / $unit_total : 1.0 / [llength $bands]}]
    lappend heights [expr {$band_height_min + $extra * $share}]
  }
  set placed [stack_strips $heights]
  # Strips start on whole rows, which can push the last one past the core.
  set over [expr {[strip_top $placed] - $core_y1}]
  if {$over <= 1e-6} {
    break
  }
  set extra [expr {$extra - $over}]
}
if {$over > 1e-6} {
  error "floorplan: the strips end [format %.2f $over] um above the core"
}

puts [format "floorplan: outline %.2f x %.2f um a partition, die %.2f x %.2f um (%.4f) with a %.2f um spine and a %.2f um band" \
  $die_width $die_height $top_width [expr {$top_core + 2 * $edge_strip_height}] \
  [expr {($top_core + 2 * $edge_strip_height) / $top_width}] $spine $top_band]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]
foreach band $bands height $heights {
  puts [format "floorplan: band %-10s %6.1f um for %7.0f um2 of cells" [lindex $band 0] $height $band_area([lindex $band 0])]
}
puts [format "floorplan: column %.1f um wide" [expr {$strip_x - $halo_side - $core_x0}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# Metal1 to Metal5 on the cells' grid, the top metals as the kit's flow has them
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# STRIPS
foreach item $placed {
  lassign $item pattern master orient x y width height
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}

# HALOS
# Rows end a halo short of every strip; the plain channels between
# back-to-back strips keep no rows at all.
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pin_edge

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $unit / $unit}]
}
puts [format "floorplan: utilization %.1f%% (%.0f um2 of cells on %.0f um2 of rows)" \
  [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area]

# PINS
# Every port on the pin edge; the clock at its centre, the others where
# the trial placement wants them.
set clock_x [expr {$core_x0 + [snap_down [expr {$die_width / 2 - $core_x0}] $site_width]}]
place_pin -pin_name $clock_port -layer Metal4 -location [list $clock_x 0] -pin_size $clock_pin_size \
  -force_to_die_boundary
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne $clock_port} {
    lappend ports [$bterm getName]
  }
}
# A respin that drops into a released top keeps its pins (PIN_PLACEMENT).
if {[info exists ::env(PIN_PLACEMENT)]} {
  source $::env(PIN_PLACEMENT)
} else {
  set_io_pin_constraint -pin_names $ports -region $pin_edge:*
  place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance $pin_spacing -corner_avoidance 20
}

# SCAN SWAP
scan_swap $scan_enable $scan_exclude

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
