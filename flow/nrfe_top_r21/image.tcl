set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl

foreach lef [concat [library_lefs] [list $::env(CAMERA_LEF)]] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The fix's nets in colour over the dimmed layout: the wires that release 2.1
# routed again, and its used spares.
set handle [open $::env(IMAGE_NETS)]
set nets [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        lappend spares [$inst getName]
        break
      }
    }
  }
}
set draw {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $nets {
    if {[$block findNet $name] ne "NULL"} {
      select -type Net -name $name -highlight 2
    }
  }
  foreach name $spares {
    select -type Inst -name $name -highlight 0
  }
  save_image -width [env_or IMAGE_WIDTH 1000] [file normalize $::env(IMAGE_PNG)]
}
gui::show $draw false
