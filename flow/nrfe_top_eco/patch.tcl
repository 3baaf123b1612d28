source [file join [file dirname [file normalize [info script]]] .. common scan.tcl]

# REGISTERS BY NAME
# The synthesized name carries a type suffix ($_DFF_PP0_), which the base
# name leaves out, so a register matches whatever type synthesis gave it.
# The database keeps bus brackets in names escaped.
proc base_name {name} {
  regsub {\$_.*$} [string map {\\ {}} $name] {} base
  return $base
}

proc db_name {name} {
  return [string map {\[ \\[ \] \\]} [string map {\\ {}} $name]]
}

proc index_registers {} {
  set ::eco_registers_by_base [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first {$_} [$inst getName]] >= 0} {
      dict set ::eco_registers_by_base [base_name [$inst getName]] $inst
    }
  }
}

proc register_of {base} {
  if {![dict exists $::eco_registers_by_base $base]} {
    error "eco: no register $base in the database"
  }
  return [dict get $::eco_registers_by_base $base]
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# A register that the database lacks is created as the scan twin of its
# synthesized cell.
proc create_registers {registers} {
  set created {}
  foreach entry $registers {
    lassign $entry name master
    set base [base_name $name]
    if {[dict exists $::eco_registers_by_base $base]} {
      continue
    }
    if {![dict exists $::scan_twins $master]} {
      error "eco: $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create [ord::get_db_block] [master_of [dict get $::scan_twins $master]] [db_name $name]]
    dict set ::eco_registers_by_base $base $inst
    lappend created $inst
  }
  return $created
}

proc register_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [db_name [base_name [$inst getName]]]]
    $iterm connect $net
  }
  return $net
}

# NETS OF THE CONES
proc map_leaves {leaves} {
  set block [ord::get_db_block]
  set ties 0
  foreach leaf $leaves {
    lassign $leaf name kind reference pin
    switch $kind {
      register {
        set net [register_output_net [register_of $reference] $pin]
      }
      port {
        set bterm [$block findBTerm $reference]
        if {$bterm eq "NULL"} {
          error "eco: no port $reference"
        }
        set net [$bterm getNet]
      }
      instance {
        set inst [$block findInst [db_name $reference]]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
          error "eco: no pin $reference/$pin"
        }
        set net [[$inst findITerm $pin] getNet]
      }
      constant {
        set cell [expr {$reference eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set tie [odb::dbInst_create $block [master_of $cell] eco_tie_[incr ties]]
        set net [new_net eco_tie_net_$ties]
        [$tie findITerm [expr {$reference eq "1" ? "L_HI" : "L_LO"}]] connect $net
      }
      default {
        error "eco: leaf $name of unknown kind $kind"
      }
    }
    set ::eco_nets($name) $net
  }
}

proc map_register_outputs {registers} {
  foreach entry $registers {
    lassign $entry name master data output
    set ::eco_nets($output) [register_output_net [register_of [base_name $name]] Q]
  }
}

proc eco_net {name} {
  if {![info exists ::eco_nets($name)]} {
    set ::eco_nets($name) [new_net $name]
  }
  return $::eco_nets($name)
}

proc create_cells {cells} {
  set block [ord::get_db_block]
  foreach entry $cells {
    lassign $entry name master connections
    set inst [odb::dbInst_create $block [master_of $master] $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect [eco_net $net]
    }
  }
}

# DATA PINS
# A data pin reached through hold or repair buffers keeps them: the new cone
# drives the first buffer of the chain.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate4sd[0-9])_} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc data_entry {iterm} {
  while {[set net [$iterm getNet]] ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [net_loads $net]] != 1
        || [llength [$net getBTerms]] > 0} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return $iterm
}

proc connect_data_pins {registers} {
  set old {}
  foreach entry $registers {
    lassign $entry name master data
    set entry_pin [data_entry [[register_of [base_name $name]] findITerm D]]
    set net [$entry_pin getNet]
    if {$net ne "NULL"} {
      $entry_pin disconnect
      lappend old $net
    }
    $entry_pin connect [eco_net $data]
  }
  return $old
}

# DEAD LOGIC
# Gates left with no load are removed, back to registers, blocks and ports.
proc sweep_dead_logic {nets} {
  set block [ord::get_db_block]
  set names [lmap net $nets {$net getName}]
  set removed {}
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
          lappend names [$input getName]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# PLACEMENT OF NEW CELLS
proc new_instances {states} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $states [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Each new cell starts at the mean of the cells it connects to, the new ones
# at their last estimate, and legalization then finds it a free site.
proc place_new_cells {insts} {
  set position [dict create]
  foreach inst $insts {
    dict set position [$inst getName] {}
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set name [$neighbour getName]
          if {[dict exists $position $name]} {
            set estimate [dict get $position $name]
            if {$estimate eq {}} {
              continue
            }
            lassign $estimate x y
          } else {
            lassign [inst_centre $neighbour] x y
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        dict set position [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
          [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
      }
    }
  }
  foreach inst $insts {
    set estimate [dict get $position [$inst getName]]
    if {$estimate eq {}} {
      error "eco: no connected cell places [$inst getName]"
    }
    lassign $estimate x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# CLOCK, RESET AND SCAN ENABLE OF NEW REGISTERS
# Each pin takes the nearest net that already serves the same pin of a
# register in the reference's neighbourhood and has room under the fanout
# limit. Clock nets also keep to the reference's clock group. A reset or scan
# enable with no such net near takes the reference's, which repair then
# splits.
proc attach_register_pins {created pattern reference} {
  set block [ord::get_db_block]
  set reference_inst [register_of $reference]
  foreach pin {CLK RESET_B SCE} {
    set candidates [dict create]
    foreach inst [$block getInsts] {
      if {![match_any [base_name [$inst getName]] $::attach_sources] || [$inst findITerm $pin] eq "NULL"} {
        continue
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || ($pin eq "CLK" && ![string match $::clock_leaf_pattern [$net getName]])} {
        continue
      }
      dict set candidates [$net getName] $net
    }
    if {![dict exists $candidates [[[$reference_inst findITerm $pin] getNet] getName]]} {
      error "eco: the reference $reference is not among the sources of $pin"
    }
    foreach inst $created {
      if {![string match $pattern [base_name [$inst getName]]]} {
        continue
      }
      lassign [inst_centre $inst] x y
      set best NULL
      set best_distance 0
      foreach net [dict values $candidates] {
        if {[llength [net_loads $net]] >= $::max_fanout} {
          continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
          continue
        }
        lassign [inst_centre [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      set limit [expr {$::attach_distance * [$block getDbUnitsPerMicron]}]
      if {$pin ne "CLK" && ($best eq "NULL" || $best_distance > $limit)} {
        set best [[$reference_inst findITerm $pin] getNet]
        lassign [inst_centre [[net_driver $best] getInst]] dx dy
        set best_distance [expr {abs($dx - $x) + abs($dy - $y)}]
      } elseif {$best eq "NULL"} {
        error "eco: no $pin net with room for [$inst getName]"
      }
      [$inst findITerm $pin] connect $best
      puts [format "eco: %s/%s on %s, %.1f um from its driver" [$inst getName] $pin [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
  }
}

# SCAN CHAINS
# New flops enter the chain just ahead of their reference register, in name
# order. The chain is found by walking back from the reference to its scan
# input port, through buffers, flops and the partitions' chains.
proc chain_input {inst} {
  set iterm [$inst findITerm SCD]
  for {set steps 0} {$steps < 100000} {incr steps} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "eco: the chain through [$inst getName] has no driver on [$net getName]"
    }
    set source [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[$source findITerm SCD] ne "NULL"} {
      set iterm [$source findITerm SCD]
    } elseif {[regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
      set iterm [$source findITerm "scan_in\[$index\]"]
    } else {
      set inputs {}
      foreach candidate [$source getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"
            && [[$candidate getNet] getSigType] ni {POWER GROUND}} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        error "eco: the chain through [$inst getName] meets [$source getName], a gate of [llength $inputs] inputs"
      }
      set iterm [lindex $inputs 0]
    }
  }
  error "eco: the chain through [$inst getName] does not end"
}

proc insert_in_chains {created insertions} {
  set added [dict create]
  foreach {reference pattern} $insertions {
    set flops {}
    foreach inst $created {
      if {[string match $pattern [base_name [$inst getName]]]} {
        lappend flops [list [base_name [$inst getName]] $inst]
      }
    }
    set flops [lmap item [lsort -dictionary -index 0 $flops] {lindex $item 1}]
    if {![llength $flops]} {
      continue
    }
    set reference_inst [register_of $reference]
    set port [chain_input $reference_inst]
    set scan_in [$reference_inst findITerm SCD]
    set previous [$scan_in getNet]
    $scan_in disconnect
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [register_output_net $inst Q]
    }
    $scan_in connect $previous
    dict incr added $port [llength $flops]
    puts "eco: [llength $flops] flops join the chain from $port ahead of $reference"
  }
  return $added
}

# The chains as the placement stage reported them, with the new flops counted
proc write_chain_report {file added} {
  set handle [open $::env(START_CHAIN_REPORT)]
  set lines {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^scan: chain (\d+) (\S+) -> (\S+), (\d+) flops$} $line -> chain input output count]} {
      if {[dict exists $added $input]} {
        incr count [dict get $added $input]
      }
      lappend lines "scan: chain $chain $input -> $output, $count flops"
    }
  }
  close $handle
  if {![llength $lines]} {
    error "eco: no scan chain in $::env(START_CHAIN_REPORT)"
  }
  foreach line $lines {
    puts $line
  }
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
}

# HELD OBJECTS
# Signal nets outside the patch, and cells of the start database, as names
proc held_nets {patch_nets} {
  set patch [dict create]
  foreach net $patch_nets {
    dict set patch [$net getName] 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $patch [$net getName]]} {
      lappend held [$net getName]
    }
  }
  return [get_nets $held]
}

# Cells that are don't-touch already, such as spares, keep the flag after repair.
proc held_cells {states} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $states [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
      lappend held [$inst getName]
    }
  }
  return [get_cells $held]
}

# FIGURES
proc write_eco_figures {file states start_cells rerouted} {
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name]} {
      continue
    }
    dict set present $name 1
    if {![dict exists $states $name]} {
      incr added
      continue
    }
    lassign [dict get $states $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $states] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  set lines [list "cells added    $added" "cells removed  $removed" "cells resized  $resized" \
    "cells moved    $moved" "nets rerouted  $rerouted"]
  puts [join $lines "\n"]
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
}
