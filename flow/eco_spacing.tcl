set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Some pairs of library cells break the implant spacing rule (npc.2) where they abut in
# a row, which neither the placer nor the router checks. Each such pair found on the
# routed layout is parted by moving one cell, with every other cell held in place.
set pairs {}
foreach pair $::env(SPACING_PAIRS) {
  lappend pairs [split $pair :]
}
set pair_masters [lsort -unique [concat {*}$pairs]]

proc abutting {block pairs} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set found {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells [expr {$index - 1}]] left_min left_max left
      lassign [lindex $cells $index] right_min right_max right
      if {$left_max != $right_min} {
        continue
      }
      set names [list [[$left getMaster] getName] [[$right getMaster] getName]]
      foreach pair $pairs {
        if {$names eq $pair || $names eq [lreverse $pair]} {
          lappend found [list $left $right]
        }
      }
    }
  }
  return $found
}

set found [abutting $block $pairs]
puts "abutting pairs: [llength $found]"

if {[llength $found] > 0} {
  set moved [dict create]
  foreach pair $found {
    set inst [lindex $pair 0]
    dict set moved [$inst getName] $inst
  }

  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $pair_masters -left 1 -right 1
  detailed_placement

  # The padding served only the moved cells; the held ones of the same masters keep
  # their neighbours.
  set_placement_padding -masters $pair_masters -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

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

  set left [abutting $block $pairs]
  if {[llength $left] > 0} {
    error "[llength $left] abutting pairs are left"
  }
}

source flow/save.tcl
