set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl
source $flow_dir/nrfe_top/clock_groups.tcl
source $flow_dir/nrfe_top_eco/patch.tcl
source $flow_dir/nrfe_top_r21/settings.tcl
source $flow_dir/nrfe_top_r21/pins.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

# START: THE ROUTED TOP OF RELEASE 2.0
read_top_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set states [instance_states]
set pins [net_pins]
set start_cells [llength [$block getInsts]]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_or_create_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![dict exists $::eco_new_net_names $name]} {
      error "eco: no net $name"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Spares and their tie nets are don't-touch, which also holds their pins;
# the flags are lifted for each edit and set again.
proc with_touch {objects script} {
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects flag $held {
    if {[info commands $object] ne ""} {
      $object setDoNotTouch $flag
    }
  }
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set objects [list $inst $net]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  with_touch $objects {
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc open_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  with_touch [list $inst $net] {
    $iterm disconnect
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend ::eco_removed_nets [$net getName]
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}

# FUNCTIONAL PATCH IN METAL
# The plan maps the cone onto free spares, reconnects the ends, and ties
# the logic that the cone replaces.
source $::env(ECO_EDITS)
set ::eco_new_net_names [dict create]
foreach name $eco_new_nets {
  dict set ::eco_new_net_names $name 1
}

foreach entry $eco_spares {
  lassign $entry spare node connections
  set inst [find_inst $spare]
  foreach {pin net} $connections {
    move_pin $inst $pin [find_or_create_net $net]
  }
  puts "eco: $spare is $node"
}

foreach entry [concat $eco_ends $eco_moved] {
  lassign $entry name pin net
  move_pin [find_inst $name] $pin [find_or_create_net $net]
}

set retired 0
set ::eco_removed_nets {}
foreach entry $eco_retired {
  lassign $entry name outputs ties
  set inst [find_inst $name]
  foreach pin $outputs {
    open_pin $inst $pin
  }
  foreach {pin net} $ties {
    move_pin $inst $pin [find_or_create_net $net]
  }
  incr retired
}
puts "eco: [llength $eco_spares] spares used, [llength $eco_ends] ends reconnected, $retired cells retired"

# SCAN CHAINS
# Each new flop enters its chain just ahead of a neighbouring scan flop.
set added [dict create]
foreach entry $eco_chain_hops {
  lassign $entry spare before
  set inst [find_inst $spare]
  set next [find_inst $before]
  set port [chain_input $next]
  set scan_in [$next findITerm SCD]
  set previous [$scan_in getNet]
  move_pin $inst SCD $previous
  move_pin $next SCD [[$inst findITerm Q] getNet]
  dict incr added $port
  puts "eco: $spare joins the chain from $port ahead of $before"
}
write_chain_report $::env(CHAIN_REPORT) $added

# NETS TO ROUTE
# Every net whose pins changed loses its wiring; the router then builds it
# again with every other net held.
set touched [touched_nets $states $pins]

# A spare's output was open in release 2.0, so wires of other nets may run
# over it on Metal1 and Metal2 and shut it in once they are held. Nets with
# a wire that close to an output of a used spare are routed again too; the
# plan takes no spare whose output a long net covers.
set used_spares [lmap entry $eco_spares {find_inst [lindex $entry 0]}]
set margin [expr {int($pin_access_margin * [$block getDbUnitsPerMicron])}]
set touched_names [dict create]
foreach net $touched {
  dict set touched_names [$net getName] 1
}
set released 0
foreach net [dict keys [pin_blockers $used_spares $margin $pin_access_layers]] {
  if {![dict exists $touched_names [$net getName]]} {
    lappend touched $net
    incr released
  }
}
puts "eco: $released nets beside the used spares' pins are routed again for pin access"

# Each used spare's outputs free at most one net each; more means the plan
# took spares that others' wiring buries.
set outputs 0
foreach inst $used_spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
}
if {$released > $outputs} {
  error "eco: $released nets freed for pin access, more than the $outputs outputs of the used spares"
}
set handle [open $build_dir/touched_nets.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched] {
  puts $handle [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $handle
puts "eco: [llength $touched] nets to route again, [llength $::eco_removed_nets] nets removed with the retired outputs"

# Every net whose wiring may differ from release 2.0's
set handle [open $build_dir/changed_nets.txt w]
puts $handle [join [lsort [concat [lmap net $touched {$net getName}] $::eco_removed_nets]] "\n"]
close $handle
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $states $name] || [dict get $states $name] ne $state} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != $start_cells} {
  error "eco: $changed cells changed or added; a metal-only patch changes none"
}

# A database read from DEF takes its core from the rows, which stop short of
# the partitions; the routed stage sets the released core again.
set core [$block getCoreArea]
set handle [open $build_dir/core_area.txt w]
puts $handle "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $handle

write_db $build_dir/patched.odb
write_def $build_dir/patched.def
write_verilog $build_dir/patched.v

# JUDGED AT GLOBAL ROUTE
# The touched nets get global routes of their own for the estimate, and the
# worst paths through the new cells are read at both corners.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $trunk_layer_min-$trunk_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists ::env(ECO_GROUTE)] && $::env(ECO_GROUTE) eq "full"} {
  # A start database read back from DEF keeps no global routes, so the
  # incremental router has nothing to add to: every net gets one.
  global_route -congestion_report_file $reports/eco_congestion.rpt
} else {
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
}
estimate_parasitics -global_routing
# Ends: the new flops' data pins and the reconnected registers' own data
# pins; starts: the new flops.
set new_flops {}
foreach entry $eco_spares {
  set inst [find_inst [lindex $entry 0]]
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend new_flops [$inst getName]
  }
}
set ends [lmap name $new_flops {get_pins $name/D}]
foreach entry $eco_ends {
  lassign $entry name pin
  set inst [find_inst $name]
  while {[$inst findITerm D] eq "NULL"} {
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set inst [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
  }
  lappend ends [get_pins [$inst getName]/D]
}
foreach corner {slow fast} {
  set handle [open $reports/eco_groute_${corner}.rpt w]
  foreach {kind delay} {setup max hold min} {
    puts $handle "[string toupper $kind] AT THE [string toupper $corner] CORNER"
    foreach pin $ends {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
      puts $handle [format "  %-60s %8.3f ns  from %s" [get_full_name $pin] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    }
    foreach name $new_flops {
      set path [lindex [find_timing_paths -from [get_cells $name] -path_delay $delay -corner $corner] 0]
      puts $handle [format "  %-60s %8.3f ns  to %s" "from $name" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  close $handle
  report_checks -corner $corner -path_delay max -to $ends -group_path_count 4 -digits 3 -fields {slew cap fanout} \
    > $reports/eco_groute_${corner}_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_groute_electrical.rpt
report_worst_slack -max
report_worst_slack -min
