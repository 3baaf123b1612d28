# TRUNK TAPERS
# The router narrows a non-default wire to the layer's own width within two
# pitches of every pin it enters. Clock trunks must not narrow anywhere, so
# each such piece is encoded again under the net's own rule, which widens it
# in place. The pin shapes at both ends are wide enough to hold it.
proc widen_tapers {net} {
  set ndr [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$ndr eq "NULL" || $wire eq "NULL"} {
    return 0
  }

  # Read the wire as a list of steps
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while 1 {
    set code [$decoder next]
    if {$code == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $code \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [$decoder getLayer] [$decoder getWireType] NULL]
      } \
      $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getLayer] [$decoder getWireType] NULL [$decoder getJunctionValue]]
      } \
      $odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getLayer] [$decoder getWireType] NULL [$decoder getJunctionValue]]
      } \
      $odb::dbWireDecoder_VWIRE {
        lappend steps [list virtual [$decoder getLayer] [$decoder getWireType] NULL [$decoder getJunctionValue]]
      } \
      $odb::dbWireDecoder_RULE {
        lset steps end 3 [$decoder getRule]
      } \
      $odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      } \
      $odb::dbWireDecoder_ITERM {
        lappend steps [list iterm [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [$decoder getBTerm]]
      } \
      default {
        error "trunk: net [$net getName] has wire step $code, which is not handled"
      }
  }

  # Write it again, with the net's rule on every path that had none
  odb::dbWire_destroy $wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set widened 0
  set ids [dict create]
  foreach step $steps {
    set kind [lindex $step 0]
    if {$kind in {path junction short virtual}} {
      lassign $step kind layer type rule junction
      if {$rule eq "NULL"} {
        set rule [$ndr getLayerRule $layer]
        incr widened
      }
      set start [expr {$kind eq "path" ? "" : [dict get $ids $junction]}]
      switch $kind {
        path { $encoder newPath $layer $type $rule }
        junction { $encoder newPath $start $type $rule }
        short { $encoder newPathShort $start $layer $type $rule }
        virtual { $encoder newPathVirtualWire $start $layer $type $rule }
      }
      continue
    }
    switch $kind {
      point {
        lassign $step kind old x y
        dict set ids $old [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $step kind old x y extension
        dict set ids $old [$encoder addPoint $x $y $extension]
      }
      tech_via {
        lassign $step kind old via
        dict set ids $old [$encoder addTechVia $via]
      }
      via {
        lassign $step kind old via
        dict set ids $old [$encoder addVia $via]
      }
      rect {
        lassign $step kind x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
      iterm {
        $encoder addITerm [lindex $step 1]
      }
      bterm {
        $encoder addBTerm [lindex $step 1]
      }
    }
  }
  $encoder end
  return $widened
}

# Widens the tapers of every net that carries the given rule
proc widen_trunk_tapers {rule} {
  set total 0
  foreach net [[ord::get_db_block] getNets] {
    set ndr [$net getNonDefaultRule]
    if {$ndr ne "NULL" && [$ndr getName] eq $rule} {
      incr total [widen_tapers $net]
    }
  }
  return $total
}

# A widened piece can come closer to another net's wire than the layer's
# spacing. Those other nets are routed again, which also reroutes some of
# the trunk, and the tapers are widened anew, for a few rounds. The report
# is the design's check after the last round.
proc widen_trunk {rule report route_args {rounds 6}} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    puts "trunk: round $round widens [widen_trunk_tapers $rule] tapered paths"
    drt::check_drc -output_file $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set crowded [dict create]
    foreach {line sources} [regexp -all -inline -line {srcs: (.*)$} $text] {
      foreach source $sources {
        if {![regexp {^net:(.*)$} $source -> name]} {
          continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          continue
        }
        set ndr [$net getNonDefaultRule]
        if {$ndr eq "NULL" || [$ndr getName] ne $rule} {
          dict set crowded $name $net
        }
      }
    }
    if {[dict size $crowded] == 0 || $round == $rounds} {
      return
    }
    puts "trunk: routing [dict size $crowded] nets again beside the widened trunk"
    foreach net [dict values $crowded] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
}
