# SCAN ENABLE AT THE PARTITION PINS
# Where the top's scan_en tree delivers the pin's 0 to 9 ns budget to each
# partition's scan_en pin in capture, counted from the partition's own
# reference, the mean clock arrival at its registers (the clock's arrival at
# the partition's pix_clk pin plus the partition's mean insertion at this
# corner, PARTITION_INSERTION), against the partition's share SHARE_MIN to
# SHARE_MAX. The slow corner gives the latest arrival and the fast one the
# earliest. Prints one line a partition and a verdict; exit 1 outside the
# share.
set flow_dir [file normalize flow]
source $flow_dir/common/read_design.tcl
set corner $::env(CORNER)
read_libraries $corner [list $::env(CAMERA_LEF)] [dict create $corner [list $::env(CAMERA_LIB)]]
read_netlist $::env(NETLIST) nrfe_top
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set insertion $::env(PARTITION_INSERTION)
set share_min $::env(SHARE_MIN)
set share_max $::env(SHARE_MAX)
set late [expr {$corner eq "slow"}]
set failed 0
foreach inst [lsort [lmap cell [get_cells u_camera*] {get_full_name $cell}]] {
  set data_pin [get_pins $inst/scan_en]
  set clock_pin [get_pins $inst/pix_clk]
  # Paths launched by pix_clk at the pin's input delay; the pclk half of
  # scan_en's delays starts from pclk's own mean and reaches no partition.
  set paths [find_timing_paths -from [get_ports scan_en] -through $data_pin \
    -path_delay [expr {$late ? "max" : "min"}] -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL  $inst/scan_en: no timed path from the scan_en pin"
    set failed 1
    continue
  }
  set worst ""
  foreach path $paths {
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq "$inst/scan_en"} {
        set arrival [get_property $point arrival]
        if {$worst eq "" || ($late && $arrival > $worst) || (!$late && $arrival < $worst)} {
          set worst $arrival
        }
      }
    }
  }
  set clock [get_property $clock_pin [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
  set relative [expr {$worst - $clock - $insertion}]
  set ok [expr {$late ? $relative <= $share_max : $relative >= $share_min}]
  puts [format "%s  %s/scan_en %s arrival %.3f ns, clock at its pix_clk pin %.3f ns, partition insertion %.3f ns: %.3f ns from its mean clock arrival (share %s to %s)" \
    [expr {$ok ? "PASS" : "FAIL"}] $inst [expr {$late ? "latest" : "earliest"}] $worst $clock $insertion $relative $share_min $share_max]
  if {!$ok} {
    set failed 1
  }
}
puts [expr {$failed ? "scan_en_arrival: FAIL at $corner" : "scan_en_arrival: PASS at $corner"}]
if {$failed} {
  exit 1
}
