# SRAM CLOCK AGAINST CAPTURE

proc sram_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Clock pins of the registers that an SRAM's outputs load, through buffers
# and inverters
proc sram_capture_pins {macro} {
  set pins {}
  foreach output [$macro getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set sinks [[$output getNet] getITerms]
    while {[llength $sinks] > 0} {
      set sink [lindex $sinks 0]
      set sinks [lrange $sinks 1 end]
      set cell [$sink getInst]
      if {[[$sink getMTerm] getName] eq "D"} {
        lappend pins [get_pins [$cell getName]/CLK]
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]] && [$sink isInputSignal]} {
        set output [expr {[$cell findITerm X] ne "NULL" ? [$cell findITerm X] : [$cell findITerm Y]}]
        lappend sinks {*}[[$output getNet] getITerms]
      }
    }
  }
  return $pins
}

proc sram_capture_arrival {macro property} {
  set arrival 1e9
  foreach pin [sram_capture_pins $macro] {
    set arrival [expr {min($arrival, [get_property $pin $property])}]
  }
  return $arrival
}

# Late arrivals are the slow corner's and early ones the fast corner's when
# both are loaded.
proc sram_clock_report {file title {actions {}}} {
  set handle [open $file w]
  puts $handle "SRAM clock pin against its earliest capture register, $title (ns)"
  puts $handle [format "%-40s %8s %8s %8s   %8s %8s %8s  %s" SRAM slow capture margin fast capture margin step]
  foreach macro [sram_macros] {
    set pin [get_pins [$macro getName]/A_CLK]
    set late [get_property $pin arrival_max_rise]
    set late_capture [sram_capture_arrival $macro arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set early_capture [sram_capture_arrival $macro arrival_min_rise]
    set action [expr {[dict exists $actions [$macro getName]] ? [dict get $actions [$macro getName]] : ""}]
    puts $handle [format "%-40s %8.3f %8.3f %+8.3f   %8.3f %8.3f %+8.3f  %s" [$macro getName] $late $late_capture \
      [expr {$late_capture - $late}] $early $early_capture [expr {$early_capture - $early}] $action]
  }
  close $handle
}
