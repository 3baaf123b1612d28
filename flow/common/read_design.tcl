# LIBRARIES
# Views come from the kit's flow platform, which sign-off reads too, and
# from the kit where the platform has none.
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

array set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}

proc view_file {kind name} {
  global kit_dir platform_dir
  set platform $platform_dir/$kind/$name
  if {[file exists $platform]} {
    return $platform
  }
  if {[string match sg13g2_* $name]} {
    return $kit_dir/sg13g2_stdcell/$kind/$name
  }
  return $kit_dir/sg13g2_sram/$kind/$name
}

proc library_lefs {} {
  global sram_masters
  set lefs [list [view_file lef sg13g2_tech.lef] [view_file lef sg13g2_stdcell.lef]]
  foreach master $sram_masters {
    lappend lefs [view_file lef $master.lef]
  }
  return $lefs
}

proc read_libraries {corners {extra_lefs {}} {extra_libs {}}} {
  global sram_masters corner_files
  foreach lef [concat [library_lefs] $extra_lefs] {
    read_lef $lef
  }

  # One corner is read plainly; several get a scene each, slow first.
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    lassign $corner_files($corner) cells sram_corner
    set files [list [view_file lib $cells.lib]]
    foreach master $sram_masters {
      lappend files [view_file lib ${master}_$sram_corner.lib]
    }
    if {[dict exists $extra_libs $corner]} {
      lappend files {*}[dict get $extra_libs $corner]
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# DESIGN
proc read_netlist {netlist top} {
  read_verilog $netlist
  link_design $top
}

proc read_stage {database} {
  read_db $database
}

# Wire values of the kit's flow, for estimates before extraction
proc read_constraints {sdc} {
  global platform_dir
  read_sdc $sdc
  source $platform_dir/setRC.tcl
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# REPORTS
# Worst setup and hold slack and the setup TNS at each corner, to the log
# and, when given, to a file
proc report_slack_by_corner {{file ""}} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns, setup TNS %.3f ns" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [total_negative_slack -max -corner $corner]]
  }
  puts [join $lines "\n"]
  if {$file ne ""} {
    set handle [open $file w]
    puts $handle [join $lines "\n"]
    close $handle
  }
}
