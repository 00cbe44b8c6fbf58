set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Some pairs of library cells break the implant spacing rule (npc.2) where they stand
# side by side in a row or diagonally across a row boundary, which neither the placer
# nor the router checks. Each such pair on the routed layout is parted by moving one
# cell, with every other cell held in place, until no pair is left closer than the
# gap given.
set pairs {}
foreach pair $::env(SPACING_PAIRS) {
  lappend pairs [split $pair :]
}
set pair_masters [lsort -unique [concat {*}$pairs]]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round($::env(SPACING_GAP) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padding [expr {int(ceil(double($gap) / $site_width))}]

proc close_pairs {block pairs pair_masters gap row_height} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $pair_masters} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst $master]
    }
  }
  set found {}
  dict for {y cells} $rows {
    foreach other_y [list $y [expr {$y + $row_height}]] {
      if {![dict exists $rows $other_y]} {
        continue
      }
      foreach first $cells {
        lassign $first first_min first_max first_inst first_master
        foreach second [dict get $rows $other_y] {
          lassign $second second_min second_max second_inst second_master
          if {$first_inst eq $second_inst} {
            continue
          }
          set apart [expr {max($first_min, $second_min) - min($first_max, $second_max)}]
          if {$apart >= $gap} {
            continue
          }
          set names [list $first_master $second_master]
          foreach pair $pairs {
            if {$names eq $pair || $names eq [lreverse $pair]} {
              lappend found [list $first_inst $second_inst]
            }
          }
        }
      }
    }
  }
  return $found
}

set found [close_pairs $block $pairs $pair_masters $gap $row_height]
puts "close pairs: [llength $found]"

if {[llength $found] > 0} {
  remove_fillers
  global_route -start_incremental
  set moved [dict create]
  set_placement_padding -masters $pair_masters -left $padding -right $padding
  for {set pass 1} {[llength $found] > 0} {incr pass} {
    if {$pass > $::env(SPACING_PASSES)} {
      error "[llength $found] close pairs are left after [expr {$pass - 1}] passes"
    }
    # Each mover is set beside its partner, a gap away, and legalised from there, since
    # a pair across a row boundary is already legal by the padding.
    set movers [dict create]
    set blockages {}
    foreach pair $found {
      lassign $pair inst partner
      if {[dict exists $movers [$inst getName]] || [dict exists $movers [$partner getName]]} {
        continue
      }
      set box [$inst getBBox]
      set other [$partner getBBox]
      if {[$box xMin] >= [$other xMin]} {
        set x [expr {[$other xMax] + $gap + $site_width}]
      } else {
        set x [expr {[$other xMin] - $gap - $site_width - ([$box xMax] - [$box xMin])}]
      }
      # The mover's own place is blocked, or the legaliser would take it back there.
      lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $gap}] [$box yMin] \
        [expr {[$box xMax] + $gap}] [$box yMax]]
      $inst setLocation $x [$box yMin]
      dict set movers [$inst getName] $inst
      dict set moved [$inst getName] $inst
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {![dict exists $movers [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set found [close_pairs $block $pairs $pair_masters $gap $row_height]
    puts "pass $pass: moved [dict size $movers] cells, [llength $found] close pairs left"
    foreach pair $found {
      puts "  [join [lmap inst $pair {format {%s %s %s %s} [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]}] {, }]"
    }
  }

  # The padding served only the moved cells; the held ones of the same masters keep
  # their neighbours.
  set_placement_padding -masters $pair_masters -left 0 -right 0

  set touched [dict create]
  dict for {name inst} $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "moved [dict size $moved] cells, [dict size $touched] nets drawn again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS)/$::env(STAGE)_drc.rpt -or_seed $::env(ROUTE_SEED)
  filler_placement $::env(FILL_CELLS)
  check_placement
  source flow/supplies.tcl

  drt::check_drc -output_file $::env(REPORTS)/$::env(STAGE)_drc.rpt
  set violations [regexp -all {violation type} [read [open $::env(REPORTS)/$::env(STAGE)_drc.rpt]]]
  puts "router violations: $violations"
  if {$violations > 0} {
    error "the router left $violations violations: see $::env(REPORTS)/$::env(STAGE)_drc.rpt"
  }
  set antennas [check_antennas -report_file $::env(REPORTS)/$::env(STAGE)_antenna.rpt]
  puts "antenna violations $antennas"
  if {$antennas > 0} {
    error "the rerouted nets break $antennas antenna rules: see $::env(REPORTS)/$::env(STAGE)_antenna.rpt"
  }
}

source flow/save.tcl
