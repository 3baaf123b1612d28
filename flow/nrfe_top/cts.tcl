set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl
source $flow_dir/nrfe_top/clock_groups.tcl

read_top_stage place
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $trunk_layer_min-$trunk_layer_max

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc add_cell {master name x y input_net} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# LATENCY GROUPS
set group_of [latency_groups]

proc group_of_sink {iterm} {
  global group_of clock_gate_cell
  set inst [$iterm getInst]
  if {[dict exists $group_of $inst]} {
    return [dict get $group_of $inst]
  }
  # A clock gate goes with the registers behind it
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    set gated [[$inst findITerm GCLK] getNet]
    set votes [dict create early 0 middle 0 core 0]
    foreach load [$gated getITerms] {
      if {[$load isInputSignal] || [$load getSigType] eq "CLOCK"} {
        set load_inst [$load getInst]
        if {$load_inst ne $inst} {
          set group core
          if {[dict exists $group_of $load_inst]} {
            set group [dict get $group_of $load_inst]
          }
          dict incr votes $group
        }
      }
    }
    set best core
    foreach group {early middle} {
      if {[dict get $votes $group] > [dict get $votes $best]} {
        set best $group
      }
    }
    return $best
  }
  return core
}

# CLOCK SINKS
set clock_bterm [$block findBTerm $clock_port]
set port_net [$clock_bterm getNet]
set sinks [dict create early {} middle {} core {}]
set partition_pins [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "nrfe_camera"} {
    dict set partition_pins [$inst getName] $iterm
  } else {
    dict lappend sinks [group_of_sink $iterm] $iterm
  }
}
foreach group {early middle core} {
  puts "cts: [llength [dict get $sinks $group]] $group sinks on the trunk"
}

# TRUNK
# The root buffer stands at the pin; the trunk runs along the band to a
# centre point that is as far from the north pins as from the south pins.
lassign [$clock_bterm getFirstPinLocation] found pin_x pin_y
set pin_x [um $pin_x]
set pin_y [um $pin_y]
set north {}
set south {}
dict for {name iterm} $partition_pins {
  lassign [$iterm getAvgXY] found x y
  if {[um $y] > $pin_y} {
    lappend north [list [um $x] [um $y]]
  } else {
    lappend south [list [um $x] [um $y]]
  }
}
set centre_x 0.0
foreach pin [concat $north $south] {
  set centre_x [expr {$centre_x + [lindex $pin 0] / 4.0}]
}
set reach_north 0.0
set reach_south 0.0
foreach pin $north {
  set reach_north [expr {$reach_north + abs([lindex $pin 0] - $centre_x) / 2.0}]
}
foreach pin $south {
  set reach_south [expr {$reach_south + abs([lindex $pin 0] - $centre_x) / 2.0}]
}
set centre_y [expr {([lindex $north 0 1] + [lindex $south 0 1] + $reach_north - $reach_south) / 2.0}]

set root [add_cell $trunk_buffer clk_trunk_root [expr {$pin_x + 2.0}] $pin_y $port_net]
set trunk [output_net $root]

# BRANCHES
dict for {name iterm} $partition_pins {
  set branch [add_cell $trunk_buffer clk_branch_$name $centre_x $centre_y $trunk]
  $iterm disconnect
  $iterm connect [output_net $branch]
  lassign [$iterm getAvgXY] found x y
  puts [format "cts: branch to %s %.1f um" $name [expr {abs([um $x] - $centre_x) + abs([um $y] - $centre_y)}]]
}

# GROUP ROOTS
set group_roots [dict create]
foreach group {early middle core} {
  set group_root [add_cell $trunk_buffer clk_${group}_root $centre_x $centre_y $trunk]
  foreach iterm [dict get $sinks $group] {
    $iterm disconnect
    $iterm connect [output_net $group_root]
  }
  dict set group_roots $group $group_root
}

# NON-DEFAULT RULE
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat [list $port_net $trunk] [lmap name [dict keys $partition_pins] {output_net [$block findInst clk_branch_$name]}]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
global_connect

# GROUP TREES
# Each group root and every net behind a clock gate gets a tree of its own;
# the trunk and the branches are left as they are.
set tree_nets {}
foreach group {early middle core} {
  lappend tree_nets [[output_net [dict get $group_roots $group]] getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm $apb_clock_port] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $trunk_buffer -buf_list $tree_buffers \
  -sink_clustering_size $tree_cluster_size
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GROUP LATENCIES
# Trees behind clock gates end later than the rest, and the middle and core
# groups must end later still. Delay cells at a group root lift the whole
# group; delay cells on a leaf net lift that leaf to the group's target.
set clock_pins [dict create early {} middle {} core {}]
foreach cell [all_registers -clock pix_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] getName] eq $clock_gate_cell} {
    continue
  }
  set group core
  if {[dict exists $group_of $inst]} {
    set group [dict get $group_of $inst]
  }
  dict lappend clock_pins $group [$inst findITerm CLK]
}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    dict lappend clock_pins core [$inst findITerm A_CLK]
  }
}

# Leaf nets of a group, each with the group's clock pins on it
proc leaves {group} {
  global clock_pins
  set found [dict create]
  foreach iterm [dict get $clock_pins $group] {
    dict lappend found [$iterm getNet] $iterm
  }
  return $found
}

proc mean_of {iterms} {
  return [mean_latency [lmap iterm $iterms {sta::db_to_sta_pin $iterm}]]
}

proc group_range {group} {
  set latencies [lmap iterms [dict values [leaves $group]] {mean_of $iterms}]
  return [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# Pads the group's clock pins on each leaf net that ends short of the
# target, so that clock gates on the same net keep their own timing.
proc lift_leaves {group target} {
  global delay_cells
  for {set round 0} {$round < 6} {incr round} {
    set added 0
    dict for {net iterms} [leaves $group] {
      set short [expr {$target - [mean_of $iterms]}]
      foreach {cell delay} $delay_cells {
        if {$short > 0.75 * $delay} {
          set pins [lmap iterm $iterms {get_full_name [sta::db_to_sta_pin $iterm]}]
          insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clk_${group}_leaf -net_name clk_${group}_leaf
          incr added
          break
        }
      }
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

set partition_pin_list [lmap iterm [dict values $partition_pins] {sta::db_to_sta_pin $iterm}]
set pin_latency [mean_latency $partition_pin_list]
set core_target [expr {$pin_latency + $partition_insertion}]
lassign [group_range early] early_min early_max
lift_leaves early $early_max
set targets [dict create core $core_target middle [expr {($early_max + $core_target) / 2.0}]]

foreach group {middle core} {
  set group_root [dict get $group_roots $group]
  set target [dict get $targets $group]
  set count 0
  lassign [group_range $group] low high
  set step [lindex $delay_cells 1]
  while {$high + $step < $target} {
    insert_buffer -buffer_cell [lindex $delay_cells 0] -net [[output_net $group_root] getName] \
      -location [list $centre_x $centre_y] -buffer_name clk_${group}_delay -net_name clk_${group}_delay
    estimate_parasitics -placement
    set previous $high
    lassign [group_range $group] low high
    set step [expr {$high - $previous}]
    incr count
  }
  # Leaves behind clock gates can end past the target; the others follow
  # them, because skew inside a group costs every path in it.
  lift_leaves $group [expr {max($target, $high - [lindex $delay_cells end])}]
  lassign [group_range $group] low high
  puts [format "cts: %s group from %.3f to %.3f ns for a target of %.3f ns, %d delay cells at the root" \
    $group $low $high $target $count]
}
lassign [group_range early] low high
puts [format "cts: early group from %.3f to %.3f ns, partition pins at %.3f ns" $low $high $pin_latency]

# REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach group {early middle core} {
  lassign [group_range $group] low high
  puts [format "cts: %s group from %.3f to %.3f ns after repair" $group $low $high]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BUILD_DIR)/cts.odb
write_def $::env(BUILD_DIR)/cts.def
