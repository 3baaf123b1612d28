# PIN ACCESS
proc box_overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Nets with a wire on the given layers within the margin of an output pin
# of the given cells, as a dict from net to the cells whose pins they cover
proc pin_blockers {insts margin layers} {
  set boxes {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] $inst
    }
  }
  set blockers [dict create]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set bbox [$via getBBox]
        set rect [list [expr {$x + [$bbox xMin]}] [expr {$y + [$bbox yMin]}] [expr {$x + [$bbox xMax]}] \
          [expr {$y + [$bbox yMax]}]]
        set names [lmap box [$via getBoxes] {expr {[$box getTechLayer] eq "NULL" ? [continue] : [[$box getTechLayer] getName]}}]
      } else {
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set names [list [[$shape getTechLayer] getName]]
      }
      if {![llength [lmap name $names {expr {$name in $layers ? 1 : [continue]}}]]} {
        continue
      }
      foreach {box inst} $boxes {
        if {[box_overlaps $rect $box]} {
          dict set blockers $net $inst 1
        }
      }
    }
  }
  return $blockers
}
