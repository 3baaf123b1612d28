set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_camera/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

read_libraries {slow fast}
read_stage $build_dir/placed.odb
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# CLOCK TREE
# The library's fanout limit of 8 holds on clock nets too.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16

# SRAM CLOCK PINS
# An SRAM read takes most of the cycle, and its access time grows with the
# slew at its clock pin. Where the tree clocks an SRAM later than its capture
# registers less the given margin, the SRAM gets a buffer of its own on the
# first row outside its halo, driven from a net one to three levels up the
# tree that has room under the fanout limit.
if {[info exists ::env(SRAM_CLOCK_EARLY)]} {
  source $flow_dir/nrfe_camera/sram_clock.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set row_height [$buffer_master getHeight]
  set unit [$block getDbUnitsPerMicron]
  set actions {}
  foreach macro [sram_macros] {
    set clock_iterm [$macro findITerm A_CLK]
    set sram_pin [get_pins [$macro getName]/A_CLK]
    set capture_arrival [sram_capture_arrival $macro arrival_max_rise]
    set before [get_property $sram_pin arrival_max_rise]
    set action kept
    if {$before > $capture_arrival - $::env(SRAM_CLOCK_EARLY)} {
      set name [string map {. _} [$macro getName]]_clock
      if {[$block findInst ${name}_buffer] ne "NULL" || [$block findNet $name] ne "NULL"} {
        error "cts: ${name}_buffer or $name is already in the design"
      }
      set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      set leaf [$clock_iterm getNet]
      $clock_iterm disconnect
      $clock_iterm connect $net
      [$buffer findITerm X] connect $net
      set pin_box [$clock_iterm getBBox]
      set macro_box [$macro getBBox]
      set halo [expr {round($halo_pin_edge * $unit)}]
      if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[$macro_box yMin] - $halo - 2 * $row_height}]
      } else {
        set y [expr {[$macro_box yMax] + $halo + $row_height}]
      }
      $buffer setLocation [$pin_box xMin] $y
      $buffer setPlacementStatus PLACED
      # Climb the tree a level at a time until the SRAM is early enough.
      set source $leaf
      for {set level 1} {$level <= 3} {incr level} {
        set driver NULL
        foreach iterm [$source getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          break
        }
        set upper [[$driver findITerm A] getNet]
        if {[llength [$upper getITerms]] > 8} {
          break
        }
        set source $upper
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $source
        estimate_parasitics -placement
        set action "own buffer, $level level(s) up"
        if {[get_property $sram_pin arrival_max_rise] <= $capture_arrival - $::env(SRAM_CLOCK_EARLY)} {
          break
        }
      }
      if {$action eq "kept"} {
        [$buffer findITerm A] connect $leaf
        estimate_parasitics -placement
        set action "own buffer on its leaf net"
      }
    }
    dict set actions [$macro getName] $action
  }
  detailed_placement
  estimate_parasitics -placement
  sram_clock_report $build_dir/reports/cts_sram_clock.rpt "placement estimate, after the step" $actions
}

# The clock port's own net, up to the first buffers, is routed at twice the
# width and spacing.
create_ndr -name $clock_ndr -width *2 -spacing *2
set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
assign_ndr -ndr $clock_ndr -net [$clock_net getName]

# Port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Hold at the SRAM inputs wants a margin.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

write_db $build_dir/cts.odb

# REPORTS
estimate_parasitics -placement
report_clock_skew -corner slow > $reports/cts_clock.rpt
report_clock_latency -corner slow >> $reports/cts_clock.rpt
report_clock_skew -corner fast >> $reports/cts_clock.rpt
report_clock_latency -corner fast >> $reports/cts_clock.rpt
report_slack_by_corner $reports/cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/cts_paths.rpt
report_design_area > $reports/cts_area.rpt
report_design_area
