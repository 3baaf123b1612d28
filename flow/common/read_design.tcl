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

# EXTRACTION
# Sign-off extracts the nominal rules on a database fresh from the LEF, so
# the layers' resistance and capacitance are the technology LEF's, not the
# estimates' values, and its SPEF carries capacitance at 1.12 times nominal
# for the slow corner and 0.88 for the fast one. Each corner then reads its
# own copy of the SPEF.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Resistance, area and edge capacitance of each routing and cut layer as the
# technology LEF states them. Keywords count in any case (the LEF has Via).
proc lef_layer_values {} {
  set values [dict create]
  set handle [open [view_file lef sg13g2_tech.lef]]
  set block ""
  set layer ""
  foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {[^\s;]+} $line]
    set first [string toupper [lindex $words 0]]
    if {$block eq ""} {
      if {$first eq "LAYER"} {
        set block [lindex $words 1]
        set layer $block
      } elseif {$first eq "PROPERTYDEFINITIONS"} {
        set block $first
      } elseif {$first in {VIA VIARULE SITE MACRO NONDEFAULTRULE}} {
        set block [lindex $words 1]
      }
      continue
    }
    if {$first eq "END" && [lindex $words 1] eq $block} {
      set block ""
      set layer ""
      continue
    }
    if {$layer eq ""} {
      continue
    }
    switch -glob -- [join $words] {
      "RESISTANCE RPERSQ *" { dict set values $layer resistance [lindex $words 2] }
      "RESISTANCE *" { dict set values $layer resistance [lindex $words 1] }
      "CAPACITANCE CPERSQDIST *" { dict set values $layer capacitance [lindex $words 2] }
      "EDGECAPACITANCE *" { dict set values $layer edge [lindex $words 1] }
    }
  }
  close $handle
  return $values
}

proc set_layer_values {values} {
  set tech [ord::get_db_tech]
  dict for {name layer_values} $values {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      continue
    }
    dict for {kind value} $layer_values {
      switch $kind {
        resistance { $layer setResistance $value }
        capacitance { $layer setCapacitance $value }
        edge { $layer setEdgeCapacitance $value }
      }
    }
  }
}

# Extracts the routed design once and reads a SPEF for each corner given,
# written as DIR/NAME_CORNER.spef. With one corner loaded, the SPEF serves it
# plainly.
proc extract_corners {corners dir name} {
  global platform_dir capacitance_scale
  set tech [ord::get_db_tech]
  set lef_values [lef_layer_values]
  set kept [dict create]
  dict for {layer_name layer_values} $lef_values {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL"} {
      dict set kept $layer_name [dict create resistance [$layer getResistance] \
        capacitance [$layer getCapacitance] edge [$layer getEdgeCapacitance]]
    }
  }
  set_layer_values $lef_values
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  set_layer_values $kept

  file mkdir $dir
  set nominal $dir/${name}_nominal_[pid].spef
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  file delete $nominal
  foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    set scaled $text
    if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
      error "extraction: the SPEF has no capacitance unit of 1 PF"
    }
    set file $dir/${name}_$corner.spef
    set handle [open $file w]
    puts -nonewline $handle $scaled
    close $handle
    if {[llength $corners] > 1} {
      read_spef -corner $corner $file
    } else {
      read_spef $file
    }
  }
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
