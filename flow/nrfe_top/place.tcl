set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl
source $flow_dir/nrfe_top/clock_groups.tcl

read_top_stage grid
set block [ord::get_db_block]

set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PLANNED CLOCK LATENCIES
# Until the tree is built, registers carry the latencies that it will give
# them, because the partitions' views hold the partitions' own insertion,
# which the partition publishes beside them.
source $::env(CAMERA_VIEWS)/insertion.tcl
set group_of [latency_groups]
set_clock_latency $partition_insertion [all_registers -clock pix_clk -clock_pins]
set_clock_latency 0.0 [get_pins -of_objects [get_cells -filter "ref_name == nrfe_camera"] -filter "name == pix_clk"]
dict for {inst group} $group_of {
  set pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "name == CLK"]
  set_clock_latency [expr {$group eq "early" ? 0.0 : $partition_insertion / 2.0}] $pin
}

# FIRST PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN STITCH
# Chains 0 to 7 hold pix_clk flops, two for each partition and each through
# one of its own chains. The flops go to the partition in their quadrant of
# the band, so that every chain stays on its side of the die. A chain walks
# the latency groups from the latest to the earliest, with its partition
# chain among the latest, so that no hop runs from an earlier clock to a
# later one and needs hold delay.
proc flops_of_clock {clock exclude} {
  set clocked [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked [sta::sta_to_db_inst $cell] 1
  }
  set flops {}
  foreach inst [scan_flops $exclude] {
    if {[dict exists $clocked $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc split_by {flops axis} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [inst_centre $inst] $axis] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

set pixel_flops [flops_of_clock pix_clk $scan_exclude]
lassign [split_by $pixel_flops 1] lower upper
set quadrant(north) [split_by $upper 0]
set quadrant(south) [split_by $lower 0]

foreach {name side column orient} $partitions {
  set index [string index $name end]
  set by_group [dict create core {} middle {} early {}]
  foreach inst [lindex $quadrant($side) [expr {$column eq "west" ? 0 : 1}]] {
    dict lappend by_group [expr {[dict exists $group_of $inst] ? [dict get $group_of $inst] : "core"}] $inst
  }
  set first [expr {2 * $index}]
  set second [expr {2 * $index + 1}]
  scan_stitch -groups [dict values $by_group] -not_last $scan_not_last \
    -scan_in [list "scan_in\[$first\]" "scan_in\[$second\]"] \
    -scan_out [list "scan_out\[$first\]" "scan_out\[$second\]"] \
    -through [list [list $name {scan_in[0]} {scan_out[0]}] [list $name {scan_in[1]} {scan_out[1]}]]
}

# Chain 8 holds the pclk flops
scan_stitch -flops [flops_of_clock pclk $scan_exclude] -not_last $scan_not_last \
  -scan_in {scan_in[8]} -scan_out {scan_out[8]}

# REPAIR AND LEGALIZE
# Every switching port meets a buffer of its own before any register or gate.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# SCAN ENABLE PIN BUFFER
# buffer_ports leaves out inputs under case analysis, and the capture mode
# times scan_en, so with SCAN_EN_PORT_BUFFER=1 one buffer goes between its pin
# and every load that the repair left on the pin's net.
if {[info exists ::env(SCAN_EN_PORT_BUFFER)] && $::env(SCAN_EN_PORT_BUFFER)} {
  set scan_en_term [$block findBTerm scan_en]
  set scan_en_loads [lmap iterm [[$scan_en_term getNet] getITerms] {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  lassign [$scan_en_term getFirstPinLocation] found pin_x pin_y
  set dbu [$block getDbUnitsPerMicron]
  set scan_en_buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $scan_en_loads \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu + 8.0}]] \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered]
  puts "place: [$scan_en_buffer getName] between the scan_en pin and its [llength $scan_en_loads] loads"
  detailed_placement
}
check_placement -verbose

# REPORTS
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set unit [$block getDbUnitsPerMicron]
puts [format "place: cells %.0f um2 in %.0f um2 of rows, %.1f%%" \
  [expr {$cell_area / $unit / $unit}] [expr {$row_area / $unit / $unit}] [expr {100.0 * $cell_area / $row_area}]]
report_slack_by_corner $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_design_area

write_db $::env(BUILD_DIR)/placed.odb
write_def $::env(BUILD_DIR)/placed.def

# CONGESTION
# A trial route, not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
