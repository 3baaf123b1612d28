set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/nrfe_camera/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

read_libraries {slow fast}
read_stage $build_dir/grid.odb
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN STITCH
scan_stitch -scan_in {scan_in[0] scan_in[1]} -scan_out {scan_out[0] scan_out[1]} \
  -exclude $scan_exclude -not_last $scan_not_last
global_placement -incremental -density $place_density

# SRAM READ REGISTERS
# A register loaded straight from an SRAM output goes next to that pin. The
# read takes 5.5 ns of the 6.45 ns cycle at the slow corner, so the placer must
# not pull such a register toward its loads; the wire to them is on the next cycle.
# The timing-driven placement may already have put inverters on the output,
# which SRAM_READ_CELLS lets the move follow as it follows buffers.
set read_path_cells {sg13g2_buf_*}
if {[info exists ::env(SRAM_READ_CELLS)]} {
  set read_path_cells $::env(SRAM_READ_CELLS)
}
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach output [$macro getITerms] {
    set net [$output getNet]
    if {$net eq "NULL" || ![$output isOutputSignal]} {
      continue
    }
    set pin_box [$output getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] - 3 * $row_height}]
    } else {
      set y [expr {[$macro_box yMax] + 2 * $row_height}]
    }
    # Synthesis leaves a buffer on some outputs; the register behind it moves too.
    set sinks [$net getITerms]
    while {[llength $sinks] > 0} {
      set sink [lindex $sinks 0]
      set sinks [lrange $sinks 1 end]
      set cell [$sink getInst]
      if {[[$sink getMTerm] getName] eq "D"} {
        $cell setLocation $x $y
        incr moved
      } elseif {[match_any [[$cell getMaster] getName] $read_path_cells] && [$sink isInputSignal]} {
        $cell setLocation $x $y
        set output [expr {[$cell findITerm X] ne "NULL" ? [$cell findITerm X] : [$cell findITerm Y]}]
        lappend sinks {*}[[$output getNet] getITerms]
      }
    }
  }
}
puts "place: $moved SRAM read registers moved to their pins"

# REPAIR
# The repair leaves nets under case analysis alone. The scan enable and test
# mode are let go for one round, so that they get buffer trees too.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

write_db $build_dir/placed.odb
write_def $build_dir/placed.def

# REPORTS
estimate_parasitics -placement
report_slack_by_corner $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_design_area

# Congestion of a trial route, not kept
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
