set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_top/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
set work_dir $build_dir/eco_route
file mkdir $reports $work_dir

proc read_layout {def} {
  foreach lef [concat [library_lefs] [list $::env(CAMERA_LEF)]] {
    read_lef $lef
  }
  read_def $def
  return [ord::get_db_block]
}

# PATCHED LAYOUT
# The wiring of every held net is kept as text from the patched DEF, so a
# patched database is written out as DEF first and the session starts from
# that. The conversion below has also been reported to crash OpenROAD on a
# design read from .odb.
set patched_def [env_or ECO_DEF ""]
if {$patched_def eq ""} {
  read_db $::env(ECO_DB)
  set patched_def $work_dir/patched.def
  write_def $patched_def
  ord::clear
}
set block [read_layout $patched_def]

# TOUCHED NETS
set handle [open $::env(ECO_NETS)]
set touched [dict create]
foreach name [split [read $handle] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name in $patched_def"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "eco_route: $name is a supply or special net"
  }
  dict set touched [$net getName] $net
}
close $handle
if {[dict size $touched] == 0} {
  error "eco_route: $::env(ECO_NETS) names no net"
}
set nets_file $work_dir/nets.txt
set handle [open $nets_file w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle

# HELD NETS
# The router moves loaded wires to make way, whatever their wire type or
# dont_touch, so every net outside the list is made special, its shapes
# copied to special wires. Their DEF text is taken from the patched DEF
# afterwards, not from this session.
#
# A special net loses its non-default rule. Each of its shapes on the
# routing layers therefore gets an obstruction reaching out by the rule's
# spacing less the layer's own, which the router keeps from the obstruction.
# Metal1 gets none, so that pins beside a clock cell stay open.
set tech [ord::get_db_tech]
set lowest_level [[$tech findLayer $signal_layer_min] getRoutingLevel]
set highest_level [[$tech findLayer $signal_layer_max] getRoutingLevel]

proc keep_rule_spacing {net layer x1 y1 x2 y2} {
  set level [$layer getRoutingLevel]
  set rule [[$net getNonDefaultRule] getLayerRule $layer]
  if {$level < $::lowest_level || $level > $::highest_level || $rule eq "NULL"} {
    return
  }
  set halo [expr {[$rule getSpacing] - [$layer getSpacing]}]
  if {$halo <= 0} {
    return
  }
  # Reaching out by the rule's spacing less the layer's own, and as wide as
  # the wire for the spacing table, so that the router keeps exactly the
  # rule's distance
  set obstruction [odb::dbObstruction_create $::block $layer \
    [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  $obstruction setEffectiveWidth [expr {min($x2 - $x1, $y2 - $y1)}]
  lappend ::rule_obstructions $obstruction
}

proc hold_net {net} {
  set wire [$net getWire]
  set ruled [expr {[$net getNonDefaultRule] ne "NULL"}]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
        if {$ruled} {
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
              keep_rule_spacing $net $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }
          }
        }
      } else {
        set layer [$shape getTechLayer]
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        if {$ruled} {
          keep_rule_spacing $net $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held {}
set unrouted {}
set rule_obstructions {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $touched [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted [$net getName]
  }
  hold_net $net
  lappend held $net
}
if {[llength $unrouted] > 0} {
  error "eco_route: [llength $unrouted] unrouted nets are not in the list, the first [lindex $unrouted 0]"
}
puts "eco_route: [dict size $touched] nets to route, [llength $held] held as special wiring,\
  [llength $rule_obstructions] obstructions for non-default spacing"

# ROUTE
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $trunk_layer_min-$trunk_layer_max
# Held wiring already takes its tracks from the global router, so an ECO
# may give it smaller adjustments than the full route (ECO_LAYER_ADJUSTMENTS).
set layer_adjustments [env_or ECO_LAYER_ADJUSTMENTS $layer_adjustments]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/eco_route_congestion.rpt

# DETAILED_ROUTE_ARGS carries the router's own options, such as an antenna
# cure by metal alone. A route that adds a cell (a diode, say) fails, since
# the change is metal-only.
set cells [llength [$block getInsts]]
detailed_route -output_drc $work_dir/route_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1 {*}[env_or DETAILED_ROUTE_ARGS ""]
if {[llength [$block getInsts]] != $cells} {
  error "eco_route: the router added [expr {[llength [$block getInsts]] - $cells}] cells to a metal-only change"
}

# The router's closing count also lists every held shape against its own
# spacing obstruction, so only entries with a touched net count.
set handle [open $work_dir/route_drc.rpt]
set text [read $handle]
close $handle
set entries [regexp -all -line {^violation type:} $text]
set sources [regexp -all -inline -line {^\s+srcs:(.*)$} $text]
if {[llength $sources] != 2 * $entries} {
  error "eco_route: the router's report has $entries violations and [expr {[llength $sources] / 2}] source lines"
}
set route_violations 0
foreach {line names} $sources {
  foreach source [regexp -all -inline {\S+} $names] {
    if {[regexp {^net:(.+)$} $source -> name] && [$block findNet $name] ne "NULL"
        && [dict exists $touched [[$block findNet $name] getName]]} {
      incr route_violations
      break
    }
  }
}

# Held nets drop their special wires before the DEF is written, since DEF
# special wiring can't express the odd-sized patches that some carry.
foreach net $held {
  $net destroySWires
}
foreach obstruction $rule_obstructions {
  odb::dbObstruction_destroy $obstruction
}
set routed_def $work_dir/routed.def
write_def $routed_def

# SPLICE
set spliced_def $work_dir/spliced.def
puts [exec python3 $flow_dir/../scripts/eco_route_splice.py --patched $patched_def --routed $routed_def \
  --nets $nets_file --out $spliced_def]

# CHECKS ON THE SPLICED LAYOUT
# A fresh database from the spliced DEF, in which the held nets are plain
# nets again
ord::clear
set block [read_layout $spliced_def]
set special {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend special [$net getName]
  }
}
if {[llength $special] > 0} {
  error "eco_route: [llength $special] signal nets are still special, the first [lindex $special 0]"
}
drt::check_drc -output_file $reports/eco_route_drc.rpt
set handle [open $reports/eco_route_drc.rpt]
set check_violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set antenna_violations [check_antennas -report_file $reports/eco_route_antenna.rpt]

# The core of the database that the patch started from (ECO_CORE_AREA_FILE),
# since one read from DEF takes it from the rows
set core_file [env_or ECO_CORE_AREA_FILE ""]
if {$core_file ne ""} {
  set handle [open $core_file]
  set core [odb::Rect]
  $core init {*}[read $handle]
  close $handle
  $block setCoreArea $core
}

write_db $build_dir/eco_routed.odb
write_def $build_dir/eco_routed.def

puts "eco_route: $route_violations router violations on the touched nets, $check_violations in the spliced\
  layout, $antenna_violations antenna violations"
if {$route_violations + $check_violations + $antenna_violations > 0} {
  error "eco_route: the routed layout is not clean"
}
