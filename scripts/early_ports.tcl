set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/common/read_design.tcl

# DESIGN
set corner $::env(EARLY_CORNER)
set views $::env(EARLY_CAMERA_VIEWS)
read_libraries $corner [list $::env(EARLY_CAMERA_LEF)] [dict create $corner $views/nrfe_camera_$corner.lib]
read_db $::env(EARLY_DB)
read_sdc $::env(EARLY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(EARLY_SPEF)

# CLOCK ARRIVAL
set registers [get_cells -quiet -filter "is_sequential" $::env(EARLY_PATTERNS)]
if {[llength $registers] == 0} {
  error "no register matches $::env(EARLY_PATTERNS)"
}
set handle [open $::env(EARLY_TABLE) w]
foreach register $registers {
  foreach pin [get_pins -of_objects $register -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    puts $handle [format "%s %s %s %.4f" $corner [get_full_name $register] [get_property $pin lib_pin_name] $arrival]
  }
}
close $handle
puts "arrivals of [llength $registers] registers at the $corner corner in $::env(EARLY_TABLE)"
