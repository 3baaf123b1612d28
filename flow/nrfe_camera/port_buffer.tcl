# SCAN ENABLE PORT BUFFER
# An ECO on a routed partition: one buffer between the scan_en pin and the
# tree that the repair built behind it, since the capture mode times scan_en
# and every port that switches has a buffer at its pin. The buffer goes
# beside the pin, every other cell keeps its place, and only the two nets
# whose pins change are routed again. START_DB names the routed database;
# the result is this folder's repaired.odb, which the finish stage reads.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/nrfe_camera/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

read_libraries {slow fast}
read_stage $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set port_name scan_en
set buffer_cell sg13g2_buf_4
set bterm [$block findBTerm $port_name]
if {$bterm eq "NULL"} {
  error "port_buffer: no port $port_name"
}
set port_net [$bterm getNet]
set loads [llength [$port_net getITerms]]
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $buffer_cell] && [string match "*port_buffer*" [[$iterm getInst] getName]]} {
    error "port_buffer: $port_name already has its port buffer"
  }
}

# EDIT
# The buffer is placed one row inside the pin and legalized with every other
# cell held in place.
remove_fillers
set states [instance_states]
set pins [net_pins]
lassign [$bterm getFirstPinLocation] found x y
if {!$found} {
  error "port_buffer: $port_name has no placed pin"
}
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 8.0}]]
# The pin's antenna diode stays on the pin's net.
set load_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
    lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
global_route -start_incremental
set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins -location $location \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered]
hold_unchanged_cells $states 1
detailed_placement
hold_unchanged_cells $states 0
check_placement
set driven [[[$buffer findITerm X] getNet] getITerms]
puts [format "port_buffer: %s drives the %d of the pin's %d loads that are not its diode" \
  [$buffer getName] [expr {[llength $driven] - 1}] $loads]
foreach iterm [$port_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {$master ni [list $buffer_cell sg13g2_antennanp]} {
    error "port_buffer: the pin still drives [[$iterm getInst] getName] ($master)"
  }
}

# ROUTE THE CHANGES
set touched [touched_nets $states $pins]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "port_buffer: [llength $touched] nets to route again: [lmap net $touched {$net getName}]"
global_route -end_incremental -congestion_report_file $reports/port_buffer_congestion.rpt
detailed_route -output_drc $reports/port_buffer_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/repaired.odb
