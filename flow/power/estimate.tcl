set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# DESIGN
read_libraries typ
read_stage $::env(STAGE_DB)

# A stage before the clock tree keeps ideal clocks.
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
if {$tree_buffers > 0} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC)
if {$tree_buffers > 0} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ACTIVITY
# The dump opens at the start of the window. Its end is given as well,
# because at $dumpoff the simulator writes every net unknown.
set vcd $::env(ACTIVITY)
set handle [open $vcd]
set header [read $handle 4096]
close $handle
if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end} $header -> scale unit]} {
  error "power estimate: $vcd gives no timescale in its header"
}
set step_ns [expr {$scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
set window_from $::env(WINDOW_FROM_NS)
set window_to $::env(WINDOW_TO_NS)
read_vcd -scope $::env(ACTIVITY_SCOPE) \
  -begin_time [expr {round($window_from / $step_ns)}] -end_time [expr {round($window_to / $step_ns)}] $vcd

# PINS WITHOUT ACTIVITY
# Pins fed straight from the clock port take the clock's own activity.
# Any other pin that the dump left out would fall back to a default, so
# the estimate stops when more than a small share of them lack activity.
set pin_count 0
set origins [dict create]
set without {}
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pin_count
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {vcd clock}} {
      lappend without [get_full_name $pin]
    }
  }
}
set handle [open $out_dir/without_activity.txt w]
puts -nonewline $handle [join $without "\n"]
close $handle

set without_pct [expr {$pin_count > 0 ? 100.0 * [llength $without] / $pin_count : 100.0}]
set limit_pct $::env(MAX_WITHOUT_ACTIVITY_PCT)
puts [format "power estimate: %d pins, by source of activity: %s" $pin_count $origins]
if {$pin_count == 0 || $without_pct > $limit_pct} {
  puts [format "FAIL  %d of %d pins (%.2f %%, limit %s %%) have no simulated activity, see %s" \
    [llength $without] $pin_count $without_pct $limit_pct $out_dir/without_activity.txt]
  exit 1
}

# POWER
report_power -digits 4 > $out_dir/power.rpt

# Columns and names as in the sign-off's instance table
set handle [open $out_dir/instances.tsv w]
puts $handle [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $handle [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] "\t"]
}
close $handle

# The breakdown by place reads the stage as DEF.
write_def $out_dir/stage.def

# SUMMARY
# The design's total comes first, then the groups in the order of report_power.
set totals {}
foreach {internal switching leakage total} [sta::design_power [sta::cmd_scene]] {
  lappend totals $total
}
lassign $totals total sequential combinational clock macro
set lines [list \
  "stage $::env(STAGE_DB)" \
  "activity $vcd scope $::env(ACTIVITY_SCOPE) from $window_from to $window_to ns" \
  "parasitics placement estimate" \
  "corner typ_1p20V_25C" \
  [format "total_mw %.3f" [expr {$total * 1e3}]] \
  [format "sequential_mw %.3f" [expr {$sequential * 1e3}]] \
  [format "combinational_mw %.3f" [expr {$combinational * 1e3}]] \
  [format "clock_mw %.3f" [expr {$clock * 1e3}]] \
  [format "macro_mw %.3f" [expr {$macro * 1e3}]] \
  "pins $pin_count" \
  [format "pins_without_activity %d (%.2f %%)" [llength $without] $without_pct]]
set handle [open $out_dir/summary.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
