set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl

read_top_libraries
read_netlist $::env(NETLIST) $design_name
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Centres and widths of a master's TopMetal1 straps on one supply pin, west
# to east. Straps are the boxes that run over half the master's height.
proc strap_centres {master pin} {
  set centres {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && 2 * [$box getDY] > [$master getHeight]} {
        lappend centres [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box getDX]]]
      }
    }
  }
  return [lsort -real -unique -index 0 $centres]
}

# PARTITION ABSTRACT
set camera_master [$db findMaster nrfe_camera]
set camera_width  [um [$camera_master getWidth]]
set camera_height [um [$camera_master getHeight]]

set vdd_straps [strap_centres $camera_master VDD]
set vss_straps [strap_centres $camera_master VSS]
if {[llength $vdd_straps] < 2 || [llength $vss_straps] < 1} {
  error "floorplan: the partition abstract has no TopMetal1 supply straps"
}
set camera_pitch [expr {[lindex $vdd_straps 1 0] - [lindex $vdd_straps 0 0]}]
if {abs($camera_pitch - $strap_pitch) > 1e-3} {
  error "floorplan: the partition's straps stand $camera_pitch um apart, not $strap_pitch um"
}
set camera_strap_width [lindex $vdd_straps 0 1]
if {$camera_strap_width > $strap_width} {
  error "floorplan: partition straps of $camera_strap_width um are wider than the top's $strap_width um"
}

# SRAMS
set sram_insts {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    lappend sram_insts $inst
  }
}
set sram_master [[lindex $sram_insts 0] getMaster]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# CELL AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set scan_area [scan_swap_area $scan_exclude]

# OUTLINE
# The partition was sized for this die, so the die follows from its width.
# NW and NE stand a whole number of strap pitches apart, so that one lattice
# of TopMetal2 straps stacks on the supply pins of all four partitions.
set pitches [expr {($camera_width + $channel) / $strap_pitch}]
if {abs($pitches - round($pitches)) > 1e-6} {
  error "floorplan: a partition $camera_width um wide and a $channel um channel are off the $strap_pitch um strap lattice"
}
lassign [die_outline $camera_width] die_width core_height
set die_height [expr {$core_height + 2 * $edge_strip_height}]
set band [expr {$core_height - 2 * $camera_height}]

# The band must hold the SRAM row and the top's cells.
set halo_area [expr {($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo + $sram_pin_keepout)}]
set band_geometric [expr {$sram_height + 2 * ($macro_halo + $band_logic_min)}]
set band_for_area [expr {(($cell_area + $scan_area) / $band_utilization + [llength $sram_insts] * $halo_area) / $die_width}]
if {$band < max($band_height, $band_geometric, $band_for_area)} {
  error [format "floorplan: a band of %.2f um is short of %.2f um (rows), %.2f um (area) or %.2f um (outline)" \
    $band $band_geometric $band_for_area $band_height]
}

# PARTITION ORIGINS
set band_bottom [expr {$edge_strip_height + $camera_height}]
set band_top [expr {$band_bottom + $band}]
set side [expr {($spine - $channel) / 2}]
set origin(south,west) 0.0
set origin(north,west) $side
set origin(north,east) [expr {$side + $camera_width + $channel}]
set origin(south,east) [expr {$camera_width + $spine}]
set row_y(south) $edge_strip_height
set row_y(north) $band_top

puts [format "floorplan: partition %.2f x %.2f um, TopMetal1 straps %.2f um wide at a pitch of %.2f um" \
  $camera_width $camera_height $camera_strap_width $strap_pitch]
puts [format "floorplan: cells %.0f um2 and %.0f um2 for scan, band %.2f um tall (%.2f for area, %.2f for rows)" \
  $cell_area $scan_area $band $band_for_area $band_geometric]
puts [format "floorplan: channel %.2f um, spine %.2f um, north row %.2f um in from each side, strips %.2f um" \
  $channel $spine $side $edge_strip_height]
puts [format "floorplan: die %.2f x %.2f um, %.4f times as tall as wide" \
  $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_strip_height $die_width [expr {$die_height - $edge_strip_height}]]

# TRACKS
# Signal tracks follow the cells' own grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
foreach {name side column orient} $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "nrfe_camera"} {
    error "floorplan: no partition $name"
  }
  place_macro -macro_name $name -location [list $origin($side,$column) $row_y($side)] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# STITCHER SRAMS
set centre_x [expr {$origin(north,west) + $camera_width + $channel / 2}]
set centre_y [expr {$band_bottom + $band / 2}]
set sram_y [snap [expr {$centre_y - $sram_height / 2 - $edge_strip_height}] $row_height]
set sram_y [expr {$sram_y + $edge_strip_height}]
foreach {pattern column orient} $stitcher_srams {
  set found {}
  foreach inst $sram_insts {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAMs match $pattern"
  }
  set inst [lindex $found 0]
  if {$column eq "west"} {
    set x [snap [expr {$centre_x - $sram_gap / 2 - $sram_width}] $site_width]
  } else {
    set x [snap [expr {$centre_x + $sram_gap / 2}] $site_width]
  }
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  # Keep the rows along the pin edge free for the pins' wires
  set box [$inst getBBox]
  set reach [expr {$macro_halo + $sram_pin_keepout}]
  if {$orient eq "MX"} {
    set keepout [list [um [$box xMin]] [um [$box yMax]] [um [$box xMax]] [expr {[um [$box yMax]] + $reach}]]
  } else {
    set keepout [list [um [$box xMin]] [expr {[um [$box yMin]] - $reach}] [um [$box xMax]] [um [$box yMin]]]
  }
  create_blockage -region $keepout
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ROWS
# Logic goes in the band and the spine only. Rows over the partitions and
# beside the north row are taken out.
set spine_west [expr {$origin(south,west) + $camera_width}]
set spine_east $origin(south,east)
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [$box yMin]]
  set west [um [$box xMin]]
  set east [um [$box xMax]]
  if {$y >= $band_top || ($y < $band_bottom && ($east <= $spine_west || $west >= $spine_east))} {
    odb::dbRow_destroy $row
  }
}

# PINS
# Cameras 0 and 1 feed the partitions above the band, 2 and 3 those below it;
# the clock enters at the band's centre line between them.
set pin_margin 10.0
set band_upper [list [expr {$centre_y + $pin_margin}] [expr {$band_top - $pin_margin}]]
set band_lower [list [expr {$band_bottom + $pin_margin}] [expr {$centre_y - $pin_margin}]]
set spine_centre [expr {$origin(south,west) + $camera_width + $spine / 2}]
set south_span [list [expr {$spine_centre - $south_pin_span / 2}] [expr {$spine_centre + $south_pin_span / 2}]]

place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list 0 $centre_y] -pin_size {0.4 1.0} -force_to_die_boundary

# A later release keeps the pins of the one it replaces (PIN_PLACEMENT).
if {[info exists ::env(PIN_PLACEMENT)]} {
  source $::env(PIN_PLACEMENT)
} else {
  set_io_pin_constraint -pin_names [get_ports {cam0_* cam1_*}] -region left:[join $band_upper -]
  set_io_pin_constraint -pin_names [get_ports {cam2_* cam3_*}] -region left:[join $band_lower -]
  set_io_pin_constraint -pin_names [get_ports {view_a_*}] -region right:[join $band_upper -]
  set_io_pin_constraint -pin_names [get_ports {view_b_*}] -region right:[join $band_lower -]
  set_io_pin_constraint -pin_names [get_ports {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr
    test_mode scan_en scan_in* scan_out* pix_rst_n}] -region bottom:[join $south_span -]
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks
}

# SCAN SWAP
scan_swap $scan_enable $scan_exclude

write_db $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
