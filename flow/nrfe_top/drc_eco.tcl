set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/common/trunk.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl
source $flow_dir/nrfe_top/clock_groups.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports

read_top_stage repaired
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $trunk_layer_min-$trunk_layer_max

# CROWDED NETS
# Nets that the repair stage's last check found too close to a widened trunk
# piece. Rerouting them beside a trunk that the router may also reroute gives
# the same tapers back, so the trunk's wiring is held fixed here.
set handle [open $reports/repair_drc.rpt]
set text [read $handle]
close $handle
set crowded [dict create]
foreach {line sources} [regexp -all -inline -line {srcs: (.*)$} $text] {
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "drc_eco: no net $name in the repaired database"
    }
    set ndr [$net getNonDefaultRule]
    if {$ndr eq "NULL" || [$ndr getName] ne $trunk_ndr} {
      dict set crowded $name $net
    }
  }
}
puts "drc_eco: [dict size $crowded] nets to route again: [dict keys $crowded]"

# ROUTE AGAIN
if {[dict size $crowded] > 0} {
  remove_fillers
  set trunk_nets {}
  foreach net [$block getNets] {
    set ndr [$net getNonDefaultRule]
    if {$ndr ne "NULL" && [$ndr getName] eq $trunk_ndr} {
      lappend trunk_nets $net
      $net setWireType FIXED
    }
  }
  foreach net [dict values $crowded] {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
  foreach net $trunk_nets {
    $net setWireType ROUTED
  }
  puts "drc_eco: [widen_trunk_tapers $trunk_ndr] tapered trunk paths widened"
  filler_placement $fill_cells
  global_connect
  check_placement
}
drt::check_drc -output_file $reports/drc_eco.rpt

write_db $build_dir/fixed.odb
