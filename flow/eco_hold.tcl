# Detailed routing moves the wires of any net in its way, so an edit on a routed layout
# would redraw hundreds of release nets beside it. Every routed net that the edit does not
# change is held as FIXED wiring while the edit routes. The few signal nets whose li1 or
# met1 wires cross a new or moved cell are left free, since they can shut in its pins.
proc hold_wires {free_nets cells} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach net $free_nets {
    dict set free [$net getName] 1
  }

  # Outlines of the new and moved cells
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set held {}
  set ways {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $free [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    set bounds [$wire getBBox]
    set near {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bounds xMin] <= $x1 && [$bounds xMax] >= $x0 && [$bounds yMin] <= $y1 && [$bounds yMax] >= $y0} {
        lappend near $box
      }
    }
    # Clock wires are held in every case, since a moved clock wire shifts arrivals.
    set crosses 0
    if {[llength $near] > 0 && [$net getSigType] ne "CLOCK"} {
      $shapes begin $wire
      while {!$crosses && [$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[[$via getBottomLayer] getName] ni {li1 met1}} {
            continue
          }
          lassign [$shape getViaXY] sx0 sy0
          set sx1 $sx0
          set sy1 $sy0
        } else {
          if {[[$shape getTechLayer] getName] ni {li1 met1}} {
            continue
          }
          set sx0 [$shape xMin]
          set sy0 [$shape yMin]
          set sx1 [$shape xMax]
          set sy1 [$shape yMax]
        }
        foreach box $near {
          lassign $box x0 y0 x1 y1
          if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
            set crosses 1
            break
          }
        }
      }
    }
    if {$crosses} {
      lappend ways $net
    } else {
      $net setWireType FIXED
      lappend held $net
    }
  }
  return [list $held $ways]
}

proc release_wires {held} {
  foreach net $held {
    $net setWireType ROUTED
  }
}

# Held clock wires on li1 or met1 over a new cell can shut in its pins. While the edit's
# cells are legalised, each such wire near them is a placement blockage, so that the
# cells take sites clear of the clock tree.
proc block_clock_wires {cells margin} {
  set block [ord::get_db_block]
  set regions {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend regions [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set blockages {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {li1 met1}} {
        continue
      }
      foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          lappend blockages [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          break
        }
      }
    }
  }
  return $blockages
}

proc unblock {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}


