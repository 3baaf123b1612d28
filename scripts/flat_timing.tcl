# DESIGN
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# PARASITICS
# Each block's SPEF goes onto every instance of the block.
read_spef $::env(FLAT_TOP_SPEF)
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
  read_spef -path $instance $spef
}
# Drivers of nets that nothing reads (spare SRAM outputs, unused ports) have
# no wire, so only loaded nets count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    continue
  }
  set net [get_nets -of_objects $driver]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    puts "unannotated: $name"
    incr unannotated
  }
}

# CONSTRAINTS
# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SLACK
set all_setup [worst_slack -max]
set all_hold [worst_slack -min]

# Each level's sign-off times its ports against the mean clock arrival at its
# own registers. In the flat netlist that mean takes in the blocks' registers
# too, so port paths are only reported here and judged at their own level.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(FLAT_REPORT).setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(FLAT_REPORT).hold.rpt

puts [format "FLAT result setup %.4f hold %.4f setup_total %.4f hold_total %.4f unannotated %d all_setup %.4f all_hold %.4f" \
  $setup $hold $setup_total $hold_total $unannotated $all_setup $all_hold]
