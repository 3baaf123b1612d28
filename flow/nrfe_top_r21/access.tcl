set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
source $flow_dir/nrfe_top/settings.tcl
source $flow_dir/nrfe_top/read_top.tcl
source $flow_dir/nrfe_top_r21/settings.tcl
source $flow_dir/nrfe_top_r21/pins.tcl

# OUTPUT ACCESS OF THE SPARES
# For each spare of release 2.0's routed top, the longest net whose wires
# run over one of its outputs. The plan takes no spare that a long net
# shuts in, since that net would be routed again the long way.
read_top_libraries
read_db $::env(START_DB)
set block [ord::get_db_block]
set spares [lmap inst [$block getInsts] {expr {[string match spare_c* [$inst getName]] ? $inst : [continue]}}]
set margin [expr {int($pin_access_margin * [$block getDbUnitsPerMicron])}]
set longest [dict create]
dict for {net insts} [pin_blockers $spares $margin $pin_access_layers] {
  set length [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
  foreach inst [dict keys $insts] {
    set name [$inst getName]
    if {![dict exists $longest $name] || [lindex [dict get $longest $name] 0] < $length} {
      dict set longest $name [list $length [$net getName]]
    }
  }
}
set handle [open $::env(ACCESS_REPORT) w]
foreach inst $spares {
  set name [$inst getName]
  if {[dict exists $longest $name]} {
    lassign [dict get $longest $name] length net
    puts $handle [format "%s %.1f %s" $name $length $net]
  } else {
    puts $handle "$name 0.0 -"
  }
}
close $handle
puts "access: [dict size $longest] of [llength $spares] spares have an output under another net's wire"
