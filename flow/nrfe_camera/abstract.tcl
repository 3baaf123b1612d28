set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/read_design.tcl
set build_dir $::env(BUILD_DIR)

read_libraries slow
read_stage $::env(STAGE_DB)

# Every layer in use is closed over the whole partition, but for the pins
set lef $build_dir/views/nrfe_camera.lef
file mkdir [file dirname $lef]
write_abstract_lef -bloat_occupied_layers $lef

# The top places the partition mirrored too
set file [open $lef]
set text [read $file]
close $file
regsub {CLASS BLOCK ;\n} $text "CLASS BLOCK ;\n  SYMMETRY X Y ;\n" text
set file [open $lef w]
puts -nonewline $file $text
close $file
