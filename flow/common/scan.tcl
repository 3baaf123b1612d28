# SCAN SWAP
# Plain flops and their scan twins share D, CLK, RESET_B, Q and Q_N.
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc match_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Area that the swap adds, for sizing the floorplan before it
proc scan_swap_area {exclude} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set added 0.0
  set unit [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $scan_twins $name] || [match_any [$inst getName] $exclude]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $name]]
    set added [expr {$added + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
  return $added
}

# Swaps every plain flop outside the exclusions for its scan twin. Each
# twin gets the scan enable and, until stitching, its own Q as scan data.
proc scan_swap {enable_port exclude} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $block $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name] || [match_any [$inst getName] $exclude]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $name]]
    set inst [replace_master $block $inst $twin]
    [$inst findITerm SCE] connect $enable
    set q [scan_q_net $block $inst]
    [$inst findITerm SCD] connect $q
    incr count
  }
  puts "scan: swapped $count flops"
  return $count
}

# The twins have more pins, which swapMaster refuses: the flop is made
# again under its own name, with its nets.
proc replace_master {block inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $twin setOrient $orient
    $twin setLocation $x $y
    $twin setPlacementStatus $status
  }
  return $twin
}

proc scan_q_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc scan_flops {exclude} {
  global scan_twins
  set twins [dict values $scan_twins]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $twins [[$inst getMaster] getName]] >= 0 && ![match_any [$inst getName] $exclude]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Scan flops behind one clock port, through buffers, inverters and gates
proc scan_flops_of_clock {clock_port exclude} {
  set block [ord::get_db_block]
  set flops {}
  set seen {}
  set nets [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        if {![match_any [$inst getName] $exclude]} {
          lappend flops $inst
        }
      } elseif {[regexp {_(buf|inv|slgcp|lgcp)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# SCAN STITCH
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in a snake of horizontal bands, from the bottom band up
proc snake_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Stitches placed scan flops into chains by location: the flops are split
# into columns of equal count, one per chain from west to east, and each
# column is walked as a snake. With -groups, a list of flop lists, each
# group is split into columns alike, and every chain walks its column of
# each group in the order given. A flop that matches not_last never ends a
# chain. Each chain may pass through one block, given as
# {instance scan_in_pin scan_out_pin} in -through, at its place in the snake
# of the first group.
proc scan_stitch {args} {
  array set opt {-exclude {} -not_last {} -through {} -flops {} -groups {}}
  array set opt $args
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set inputs $opt(-scan_in)
  set outputs $opt(-scan_out)
  set chains [llength $inputs]

  set groups $opt(-groups)
  if {$groups eq {}} {
    set flops $opt(-flops)
    if {$flops eq {}} {
      set flops [scan_flops $opt(-exclude)]
    }
    set groups [list $flops]
  }
  set count 0
  foreach flops $groups {
    incr count [llength $flops]
  }
  if {$count < $chains} {
    error "scan: $count flops for $chains chains"
  }

  # Bands twice the mean flop spacing keep hops and returns short
  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  set band [expr {int(2.0 * sqrt($area / $count))}]

  set columns {}
  foreach flops $groups {
    set keyed {}
    foreach inst $flops {
      lappend keyed [list [lindex [inst_centre $inst] 0] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
      lappend sorted [lindex $item 1]
    }
    set total [llength $sorted]
    set group_columns {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $total / $chains}]
      set last [expr {($chain + 1) * $total / $chains - 1}]
      lappend group_columns [snake_order [lrange $sorted $first $last] $band]
    }
    lappend columns $group_columns
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set order {}
    foreach group_columns $columns {
      lappend order {*}[lindex $group_columns $chain]
    }
    set lead [llength [lindex $columns 0 $chain]]

    set end [expr {[llength $order] - 1}]
    if {[match_any [[lindex $order end] getName] $opt(-not_last)]} {
      set swap -1
      for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
        if {![match_any [[lindex $order $i] getName] $opt(-not_last)]} {
          set swap $i
          break
        }
      }
      if {$swap < 0} {
        error "scan: chain $chain holds only flops that may not end it"
      }
      set moved [lindex $order $swap]
      set order [lreplace $order $swap $swap]
      lappend order $moved
    }

    set previous [port_net $block [lindex $inputs $chain]]
    set through [lindex $opt(-through) $chain]
    set through_at -1
    if {$through ne {}} {
      # At least one flop of the level comes first, so that no partition scan
      # input hangs straight off the scan_in port, which functional mode leaves
      # asynchronous.
      set through_at [through_position $block [lrange $order 0 [expr {max($lead, 1) - 1}]] $through]
      if {$through_at == 0 && [llength $order] > 0} {
        set through_at 1
      }
    }
    set index 0
    foreach inst $order {
      if {$index == $through_at} {
        set previous [stitch_through $block $through $previous]
      }
      [$inst findITerm SCD] disconnect
      [$inst findITerm SCD] connect $previous
      set previous [scan_q_net $block $inst]
      incr index
    }
    if {$through_at >= [llength $order]} {
      set previous [stitch_through $block $through $previous]
    }
    scan_drive_port $block [lindex $outputs $chain] $previous
    puts "scan: chain $chain [lindex $inputs $chain] -> [lindex $outputs $chain], [llength $order] flops"
  }
}

proc through_position {block order through} {
  lassign $through name in_pin
  set iterm [[$block findInst $name] findITerm $in_pin]
  lassign [$iterm getAvgXY] found x y
  set best 0
  set best_distance -1
  set index 0
  foreach inst $order {
    lassign [inst_centre $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc stitch_through {block through previous} {
  lassign $through name in_pin out_pin
  set inst [$block findInst $name]
  set in [$inst findITerm $in_pin]
  $in disconnect
  $in connect $previous
  set out [$inst findITerm $out_pin]
  set net [$out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_${out_pin}_scan"]
    $out connect $net
  }
  return $net
}

# The scan output port leaves the constant that drove it for the chain
proc scan_drive_port {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_net $old
  }
  $bterm connect $net
}

# Removes a net that nothing reads, with the ties, buffers and inverters
# that drove only it
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {_(tie|buf|inv)} [[$inst getMaster] getName]]} {
      return
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}
