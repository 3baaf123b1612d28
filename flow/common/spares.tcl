set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
source $flow_dir/common/read_design.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/spares.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

if {$level eq "nrfe_top"} {
  source $flow_dir/nrfe_top/read_top.tcl
  read_top_libraries
  read_db $::env(START_DB)
  read_sdc $::env(SDC)
} else {
  read_libraries {slow fast}
  read_stage $::env(START_DB)
  read_constraints $::env(SDC)
  set_dont_use $dont_use_cells
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# CLUSTER
# Cells of one cluster in placement order, with the ties that its inputs need
proc tie_value {master pin} {
  foreach {pattern value} $::spare_ties {
    if {[string match $pattern $master/$pin]} {
      return $value
    }
  }
  error "spares: no tie value for $master/$pin"
}

set cluster_cells {}
set tie_loads [dict create 0 0 1 0]
foreach {master count} $spare_cluster {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "spares: no master $master"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells $master
  }
  foreach mterm [$cell getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      dict incr tie_loads [tie_value $master [$mterm getName]] $count
    }
  }
}
set tie_master(0) sg13g2_tielo
set tie_master(1) sg13g2_tiehi
set tie_count(0) [expr {([dict get $tie_loads 0] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set tie_count(1) [expr {([dict get $tie_loads 1] + $spare_tie_fanout - 1) / $spare_tie_fanout}]

# Footprint: the cells in spare_rows rows of equal width
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set total_width 0
foreach master [concat $cluster_cells [lrepeat $tie_count(0) $tie_master(0)] [lrepeat $tie_count(1) $tie_master(1)]] {
  incr total_width [[$db findMaster $master] getWidth]
}
set row_width [expr {int(ceil(double($total_width) / $spare_rows / $site_width)) * $site_width}]
while {1} {
  # widen until the cells pack into the rows whole
  set rows_used 1
  set filled 0
  foreach master [concat [lrepeat $tie_count(0) $tie_master(0)] [lrepeat $tie_count(1) $tie_master(1)] $cluster_cells] {
    set width [[$db findMaster $master] getWidth]
    if {$filled + $width > $row_width} {
      incr rows_used
      set filled 0
    }
    incr filled $width
  }
  if {$rows_used <= $spare_rows} {
    break
  }
  incr row_width $site_width
}

# QUERY
# Logic regions are the rows less placement blockages and every macro with
# its keepout; registers are given at their centres.
set query_file $reports/spare_query.txt
set query [open $query_file w]
puts $query "footprint [um $row_width] [um [expr {$spare_rows * $row_height}]]"
puts $query "distance [expr {$spare_distance - $spare_margin}]"
puts $query "gap $spare_gap"
puts $query "step [um [expr {$site_width * 25}]]"
foreach {master count} $spare_cluster {
  puts $query "mix $master $count"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $query "row [um [$box yMin]] [um [$box xMin]] [um [$box xMax]] [um [$box dy]]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $query "keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# An SRAM closes Metal1 to Metal4, so wires pass it only east-west; a
# partition closes every layer that the top routes on.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $query [format "keepout %.3f %.3f %.3f %.3f" [expr {[um [$box xMin]] - $spare_keepout}] \
      [expr {[um [$box yMin]] - $spare_keepout}] [expr {[um [$box xMax]] + $spare_keepout}] \
      [expr {[um [$box yMax]] + $spare_keepout}]]
    set kind [expr {[$master getName] in $sram_masters ? "vblock" : "block"}]
    puts $query "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  } elseif {[regexp $spare_register_masters [$master getName]]} {
    puts $query [format "register %s %.3f %.3f" [$inst getName] \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
foreach group $spare_groups {
  lassign $group patterns demand
  set line "group [join $patterns] demand"
  foreach {key count} $demand {
    append line " [join $key |] $count"
  }
  puts $query $line
}
close $query

set clusters_file $reports/spare_clusters.txt
puts [exec python3 $flow_dir/../scripts/spare_sites.py $query_file $clusters_file]

# INSERTION
# Each cluster's cells go row by row from its lower-left corner, in the
# rows' own orientation. Inputs are tied to the cluster's own tie cells,
# outputs are left open, and every cell is fixed and don't-touch.
proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  error "spares: no row at ([um $x], [um $y])"
}

proc add_spare {name master x y} {
  set row [row_at $x $y]
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + (($x - $origin) / $::site_width) * $::site_width}]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::spare_insts $inst
  return $inst
}

set cluster_number 0
set spare_insts {}
set spare_nets {}
set spare_count [dict create]
set spare_area 0
set fh [open $clusters_file]
set corners [split [string trim [read $fh]] "\n"]
close $fh
foreach line $corners {
  lassign $line - cx cy
  set prefix [format "spare_c%02d" $cluster_number]
  set x0 [expr {round($cx * $dbu)}]
  set y [expr {round($cy * $dbu)}]
  set x $x0
  set ties {}
  set cells {}
  foreach value {0 1} {
    for {set index 0} {$index < $tie_count($value)} {incr index} {
      lappend ties [list $value $index]
      lappend cells [list $tie_master($value) ${prefix}_[string range $tie_master($value) 7 end]_$index]
    }
  }
  set numbers [dict create]
  foreach master $cluster_cells {
    set type [string range $master 7 end]
    set number [expr {[dict exists $numbers $type] ? [dict get $numbers $type] : 0}]
    dict set numbers $type [expr {$number + 1}]
    lappend cells [list $master ${prefix}_${type}_$number]
  }

  set loads [dict create]
  foreach entry $cells {
    lassign $entry master name
    set width [[$db findMaster $master] getWidth]
    if {$x + $width > $x0 + $row_width} {
      set x $x0
      incr y $row_height
    }
    set inst [add_spare $name $master $x $y]
    incr x $width
    dict incr spare_count $master
    set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    if {[string match sg13g2_tie* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set value [tie_value $master [$mterm getName]]
      set load [expr {[dict exists $loads $value] ? [dict get $loads $value] : 0}]
      dict set loads $value [expr {$load + 1}]
      set index [expr {$load / $spare_tie_fanout}]
      set net_name ${prefix}_[expr {$value ? "hi" : "lo"}]_$index
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend spare_nets $net
        set tie [$block findInst ${prefix}_[string range $tie_master($value) 7 end]_$index]
        [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
      }
      $iterm connect $net
    }
  }
  incr cluster_number
}
global_connect
foreach object [concat $spare_insts $spare_nets] {
  $object setDoNotTouch 1
}

# LEGALIZATION
# The placed cells under a cluster move aside; the spares stay.
detailed_placement
check_placement

# REPORT
# Utilization over the rows, as the floorplan counts it, from the
# floorplan's netlist and from the placed design, without and with spares
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill* [$master getName]]
        && ![string match spare_* [$inst getName]]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
# The floorplan's cells, scan flops swapped in, from its DEF
set floorplan_area 0.0
set def [open $::env(FLOORPLAN_DEF)]
set in_components 0
while {[gets $def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line - master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name in the floorplan"
    }
    if {![$master isBlock]} {
      set floorplan_area [expr {$floorplan_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $def
set placed_area [cell_area $block]

set report [open $reports/spares.rpt w]
puts $report "spare cells of $level: [llength $corners] clusters, planned distance $spare_distance um, covered at [expr {$spare_distance - $spare_margin}] um"
puts $report [format "%-20s %6s" master count]
set total 0
foreach master [lsort [dict keys $spare_count]] {
  puts $report [format "%-20s %6d" $master [dict get $spare_count $master]]
  incr total [dict get $spare_count $master]
}
puts $report [format "%-20s %6d" total $total]
puts $report [format "spare area %.1f um2, rows %.1f um2" $spare_area $row_area]
puts $report [format "utilization at the floorplan %.2f%% without spares, %.2f%% with" \
  [expr {100 * $floorplan_area / $row_area}] [expr {100 * ($floorplan_area + $spare_area) / $row_area}]]
puts $report [format "utilization at placement %.2f%% without spares, %.2f%% with" \
  [expr {100 * $placed_area / $row_area}] [expr {100 * ($placed_area + $spare_area) / $row_area}]]
close $report
puts [exec cat $reports/spares.rpt]

write_db $build_dir/placed.odb
write_def $build_dir/placed.def

estimate_parasitics -placement
report_slack_by_corner $reports/spares_slack.rpt
