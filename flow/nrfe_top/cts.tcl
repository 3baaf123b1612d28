set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl
source $flow_dir/nrfe_top/clock_groups.tcl

read_top_stage placed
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

proc group_of_inst {inst} {
  global group_of
  if {[dict exists $group_of $inst]} {
    return [dict get $group_of $inst]
  }
  return core
}

# A clock gate goes with most of the registers behind it
proc group_of_gate {inst} {
  global clock_gate_cell
  set votes [dict create early 0 middle 0 core 0]
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] ne $inst && ([$load isInputSignal] || [$load getSigType] eq "CLOCK")} {
      dict incr votes [group_of_inst [$load getInst]]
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

# CLOCK SINKS
# Registers hang on their group's root. Clock gates and the stitcher SRAMs
# hang on a root of their own, ahead of the registers: each gate is then
# lifted to its group's target at its input. An SRAM clocked ahead of the
# registers around it meets its 0.4 ns input hold time without hold buffers
# and gives its read path the difference.
set clock_bterm [$block findBTerm $clock_port]
set port_net [$clock_bterm getNet]
set sinks [dict create early {} middle {} core {} ahead {}]
set gates [dict create]
set partition_pins [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "nrfe_camera"} {
    dict set partition_pins [$inst getName] $iterm
  } elseif {$master eq $clock_gate_cell} {
    dict set gates $inst [group_of_gate $inst]
    dict lappend sinks ahead $iterm
  } elseif {[[$inst getMaster] isBlock]} {
    dict lappend sinks ahead $iterm
  } else {
    dict lappend sinks [group_of_inst $inst] $iterm
  }
}
foreach group {early middle core ahead} {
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
foreach group {early middle core ahead} {
  set group_root [add_cell $trunk_buffer clk_${group}_root $centre_x $centre_y $trunk]
  foreach iterm [dict get $sinks $group] {
    $iterm disconnect
    $iterm connect [output_net $group_root]
  }
  dict set group_roots $group $group_root
}

pad_trunk_cells

# NON-DEFAULT RULE
create_ndr -name $trunk_ndr -width *2 -spacing *2
foreach net [concat [list $port_net $trunk] [lmap name [dict keys $partition_pins] {output_net [$block findInst clk_branch_$name]}]] {
  assign_ndr -ndr $trunk_ndr -net [$net getName]
}
global_connect

# GROUP TREES
# Each root and every net behind a clock gate gets a tree of its own; the
# trunk and the branches are left as they are.
set tree_nets {}
foreach group {early middle core ahead} {
  lappend tree_nets [[output_net [dict get $group_roots $group]] getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm $apb_clock_port] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $trunk_buffer -buf_list $tree_buffers \
  -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GROUP LATENCIES
# Registers of each group, and those behind each clock gate
set clock_pins [dict create early {} middle {} core {}]
set gated_pins [dict create]
foreach cell [all_registers -clock pix_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] getName] eq $clock_gate_cell} {
    continue
  }
  dict lappend clock_pins [group_of_inst $inst] [$inst findITerm CLK]
}

# Register clock pins behind a gate, through the buffers of its tree
proc gated_registers {gate} {
  global clock_gate_cell
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $gate} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$inst findITerm A] eq $iterm} {
        lappend nets [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] getName] ne $clock_gate_cell} {
        lappend found $iterm
      }
    }
  }
  return $found
}
dict for {gate group} $gates {
  dict set gated_pins $gate [gated_registers $gate]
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

# Latency range over the leaf means of a group; with -ungated, only the
# leaves that hang on the group's own root
proc group_range {group {which all}} {
  global gated_pins
  set skip [dict create]
  if {$which eq "-ungated"} {
    foreach iterm [concat {*}[dict values $gated_pins]] {
      dict set skip $iterm 1
    }
  }
  set latencies {}
  dict for {net iterms} [leaves $group] {
    set kept {}
    foreach iterm $iterms {
      if {![dict exists $skip $iterm]} {
        lappend kept $iterm
      }
    }
    if {[llength $kept]} {
      lappend latencies [mean_of $kept]
    }
  }
  if {$latencies eq {}} {
    return {0.0 0.0}
  }
  return [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# Puts a delay cell ahead of the pins and keeps whichever of the delay cells
# brings the mean latency of the registers nearest the target, or none. Each
# cell is tried in place, because its delay follows its load: ahead of eight
# flops the largest takes about 1 ns, not its rough 0.6 ns. Returns whether
# a cell stays.
proc pad_pins {pins registers target name} {
  global delay_cells
  set loads [lmap iterm $pins {get_full_name [sta::db_to_sta_pin $iterm]}]
  set best ""
  set best_error [expr {abs($target - [mean_of $registers])}]
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $loads -buffer_name $name -net_name $name]
  estimate_parasitics -placement
  foreach {cell delay} $delay_cells {
    replace_cell $buffer $cell
    set error [expr {abs($target - [mean_of $registers])}]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  if {$best eq ""} {
    remove_buffers [list $buffer]
    estimate_parasitics -placement
    return 0
  }
  replace_cell $buffer $best
  return 1
}

# Puts a delay cell at the root of a group's own tree: the largest that
# keeps the latest leaf within the tolerance of the target, or none.
# Returns whether a cell stays.
proc lift_root {group_root group target} {
  global delay_cells centre_x centre_y latency_tolerance
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [[output_net $group_root] getName] \
    -location [list $centre_x $centre_y] -buffer_name clk_${group}_delay -net_name clk_${group}_delay]
  estimate_parasitics -placement
  foreach {cell delay} $delay_cells {
    replace_cell $buffer $cell
    lassign [group_range $group -ungated] low high
    if {$high <= $target + $latency_tolerance} {
      return 1
    }
  }
  remove_buffers [list $buffer]
  estimate_parasitics -placement
  return 0
}

# Whether a shortfall is worth the smallest delay cell
proc short_of {registers target} {
  global delay_cells
  return [expr {$target - [mean_of $registers] > 0.75 * [lindex $delay_cells end]}]
}

# Pads the group's clock pins on each leaf net that ends short of the
# target, so that clock gates on the same net keep their own timing.
proc lift_leaves {group target} {
  for {set round 0} {$round < 6} {incr round} {
    set added 0
    dict for {net iterms} [leaves $group] {
      if {[short_of $iterms $target]} {
        incr added [pad_pins $iterms $iterms $target clk_${group}_leaf]
      }
    }
    if {$added == 0} {
      break
    }
  }
}

# Delays a clock gate at its input until its registers reach the target
proc lift_gate {gate group target} {
  global gated_pins
  set registers [dict get $gated_pins $gate]
  set count 0
  while {[llength $registers] && $count < 8 && [short_of $registers $target]} {
    if {![pad_pins [list [$gate findITerm CLK]] $registers $target clk_${group}_gate]} {
      break
    }
    incr count
  }
  return $count
}

# Targets: the core group meets the partitions' registers, the middle group
# stands half way from the early group to it. A gated branch can end past
# its target however early its gate is fed; the core target then rises to
# it, and the branches to the partitions are delayed by as much, because
# skew inside a group costs every path in it.
proc raise_to_gates {group target} {
  global gates gated_pins
  dict for {gate gate_group} $gates {
    set pins [dict get $gated_pins $gate]
    if {$gate_group eq $group && [llength $pins]} {
      set target [expr {max($target, [mean_of $pins])}]
    }
  }
  return $target
}

# Gated branches as the tree left them
dict for {gate group} $gates {
  set registers [dict get $gated_pins $gate]
  if {[llength $registers]} {
    puts [format "cts: gate %s (%s, %d registers) clocked at %.3f ns, its registers at %.3f ns" [$gate getName] $group \
      [llength $registers] [mean_of [list [$gate findITerm CLK]]] [mean_of $registers]]
  }
}

source $::env(CAMERA_VIEWS)/insertion.tcl
set partition_clock_pins [dict values $partition_pins]
set pin_latency [mean_of $partition_clock_pins]
set nominal_core [expr {$pin_latency + $partition_insertion}]
set core_target [raise_to_gates core $nominal_core]
set branch_inputs [lmap name [dict keys $partition_pins] {[$block findInst clk_branch_$name] findITerm A}]
set count 0
while {$count < 8 && [short_of $partition_clock_pins [expr {$core_target - $partition_insertion}]]} {
  if {![pad_pins $branch_inputs $partition_clock_pins [expr {$core_target - $partition_insertion}] clk_branch_delay]} {
    break
  }
  incr count
}
set pin_latency [mean_of $partition_clock_pins]
puts [format "cts: partition pins at %.3f ns after %d delay cells, partition insertion %.3f ns" \
  $pin_latency $count $partition_insertion]

# The early group moves with the core group, so that the steps between the
# groups stay as the partitions' insertion sets them.
lassign [group_range early] early_min early_max
set targets [dict create core [expr {$pin_latency + $partition_insertion}]]
dict set targets early [raise_to_gates early [expr {$early_max + [dict get $targets core] - $nominal_core}]]
dict set targets middle [raise_to_gates middle [expr {([dict get $targets early] + [dict get $targets core]) / 2.0}]]
foreach group {early middle core} {
  puts [format "cts: %s target %.3f ns" $group [dict get $targets $group]]
}

set lifted 0
dict for {gate group} $gates {
  incr lifted [lift_gate $gate $group [dict get $targets $group]]
}
puts "cts: $lifted delay cells at [dict size $gates] clock gates"

foreach group {early middle core} {
  set group_root [dict get $group_roots $group]
  set target [dict get $targets $group]
  set count 0
  lassign [group_range $group -ungated] low high
  while {$high + $latency_tolerance < $target && [lift_root $group_root $group $target]} {
    lassign [group_range $group -ungated] low high
    incr count
  }
  lift_leaves $group $target
  lassign [group_range $group] low high
  puts [format "cts: %s group from %.3f to %.3f ns for a target of %.3f ns, %d delay cells at the root" \
    $group $low $high $target $count]
}

# REPAIR
# Port budgets count from the tree's mean arrival from here on. Setup repair
# leaves the tree alone, because its changes would undo the balance.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_hold
detailed_placement
check_placement -verbose

# REPORTS
set reports $::env(BUILD_DIR)/reports
estimate_parasitics -placement
foreach group {early middle core} {
  lassign [group_range $group] low high
  puts [format "cts: %s group from %.3f to %.3f ns after repair" $group $low $high]
}
report_slack_by_corner $reports/cts_slack.rpt
hold_buffer_report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BUILD_DIR)/cts.odb
