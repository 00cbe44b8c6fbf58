set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_EDITS)
source flow/eco_hold.tcl
global_route -start_incremental

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set insts [dict create]
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain [$inst getName]] $inst
  dict set start_names [$inst getName] 1
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}

proc find_inst {name} {
  if {![dict exists $::insts $name]} {
    error "no instance $name in the start database"
  }
  return [dict get $::insts $name]
}

proc find_net {name} {
  if {![dict exists $::nets $name]} {
    error "no net $name in the start database"
  }
  return [dict get $::nets $name]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return {}
}

# NEW CELLS AND NETS

set start_count [llength [$block getInsts]]
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[dict exists $insts $name]} {
    error "$name is already in the start database"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  dict set insts $name $inst
  lappend new_insts $inst
}

proc eco_net {name} {
  if {![dict exists $::nets $name]} {
    dict set ::nets $name [odb::dbNet_create $::block [escaped $name]]
    lappend ::new_nets $name
  }
  return [dict get $::nets $name]
}
set new_nets {}

# Joins to release nets are made after placement, to the nearest copy of the signal.
set release_pins {}
foreach connection $eco_connections {
  lassign $connection inst_name pin kind net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  if {$kind eq "new"} {
    $iterm connect [eco_net $net_name]
  } else {
    lappend release_pins [list $iterm $net_name]
  }
}

set moved_pins {}
foreach move $eco_moves {
  lassign $move inst_name pin kind net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  if {$kind eq "new"} {
    $iterm connect [eco_net $net_name]
  } else {
    $iterm connect [find_net $net_name]
  }
  lappend moved_pins [list $inst_name $pin [plain [$old_net getName]] $net_name]
}

# RELEASE GATES GIVEN UP

# A release gate that the edit replaces by its inverting twin is taken out; the twin
# starts where it stood. The gate's input nets are routed again, and its output net,
# which joins nothing now, is removed.
set removed_places [dict create]
set removed_cells {}
set removal_nets [dict create]
foreach removal $eco_removals {
  lassign $removal name twin
  set inst [find_inst $name]
  dict set removed_places $twin [$inst getLocation]
  set joined {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend joined $net
    }
  }
  odb::dbInst_destroy $inst
  dict unset insts $name
  foreach net $joined {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict unset nets [plain [$net getName]]
      odb::dbNet_destroy $net
    } else {
      dict set removal_nets [plain [$net getName]] $net
    }
  }
  lappend removed_cells $name
}

# START PLACES

# Each new cell stands at the median place of the cells it joins, found in a few rounds,
# since new cells also join one another. The median, not the mean, keeps a gate among most
# of its signals: one far source, such as a control register across the die, does not draw
# it away from the data that it gates (a mean placed the blanking mux of revision 1 about
# 900 um from both ends of its critical path).
proc median {values} {
  set sorted [lsort -integer $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2}]
}
set anchors [dict create]
foreach entry $release_pins {
  lassign $entry iterm net_name
  set location [driver_location [find_net $net_name]]
  if {$location ne {}} {
    dict lappend anchors [[$iterm getInst] getName] $location
  }
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set places [dict create]
foreach inst $new_insts {
  dict set places [$inst getName] $centre
}
# A gate that drives a moved register pin stands beside that register.
set pinned [dict create]
foreach move $moved_pins {
  lassign $move inst_name pin old_net net_name
  set register [find_inst $inst_name]
  foreach iterm [[find_net $net_name] getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      dict set pinned [[$iterm getInst] getName] [$register getLocation]
    }
  }
}
dict for {name place} $removed_places {
  dict set pinned $name $place
}
dict for {name place} $pinned {
  dict set places $name $place
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $pinned [$inst getName]]} {
      continue
    }
    set points [expr {[dict exists $anchors [$inst getName]] ? [dict get $anchors [$inst getName]] : {}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $places [$other_inst getName]]} {
          lappend points [dict get $places [$other_inst getName]]
        } elseif {[$other_inst isPlaced]} {
          lappend points [$other_inst getLocation]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set places [$inst getName] [list [median [lmap point $points {lindex $point 0}]] \
                                         [median [lmap point $points {lindex $point 1}]]]
    }
  }
}

# RELEASE SIGNALS

# A signal that the release buffers into several nets is taken from the copy whose driver
# is nearest the new cell.
set reused 0
foreach entry $release_pins {
  lassign $entry iterm net_name
  lassign [dict get $places [[$iterm getInst] getName]] x y
  set best [find_net $net_name]
  set best_distance inf
  set choices [list $net_name]
  if {[dict exists $eco_equivalents $net_name]} {
    lappend choices {*}[dict get $eco_equivalents $net_name]
  }
  foreach choice $choices {
    set net [find_net $choice]
    set location [driver_location $net]
    if {$location eq {}} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  incr reused
}

# NEW REGISTERS: CLOCK AND SCAN

# A new register takes the clock net of the nearest release register on its own clock
# net in the patched synthesis, and follows it in its scan chain.
set scan_report {}
foreach entry $eco_registers {
  lassign $entry name peers
  set inst [find_inst $name]
  lassign [dict get $places [$inst getName]] x y
  set best {}
  set best_distance inf
  foreach peer_name $peers {
    set peer [find_inst $peer_name]
    if {[$peer findITerm Q] eq "NULL" || [$peer findITerm SCD] eq "NULL"} {
      continue
    }
    set q_net [[$peer findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      continue
    }
    set next {}
    foreach load [$q_net getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        set next $load
      }
    }
    if {$next eq {}} {
      continue
    }
    lassign [$peer getLocation] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $peer $next]
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "$name: no register on its clock with a scan successor"
  }
  lassign $best peer next
  foreach {pin peer_pin} {CLK CLK SCE SCE SCD Q} {
    set net [[$peer findITerm $peer_pin] getNet]
    if {$net eq "NULL"} {
      error "$name: [plain [$peer getName]]/$peer_pin is not connected"
    }
    [$inst findITerm $pin] connect $net
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    error "$name: its output is not connected"
  }
  $next disconnect
  $next connect $q_net
  lappend scan_report [list $name [plain [$peer getName]] [plain [[$next getInst] getName]]]
  dict set places [$inst getName] [$peer getLocation]
}

# ROOM

# The fill comes out for the legaliser and goes back after routing. Fill cells are no
# logic, so the frozen placement takes them as exceptions.
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    incr removed_fill
  }
}
remove_fillers

# DRIVE

# A new gate with more than four loads takes the strongest size of its family, since the
# edit repairs no net of the release.
set resized 0
foreach inst $new_insts {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
    }
  }
  if {$loads <= 4} {
    continue
  }
  regexp {^(.*)_[0-9]+$} [[$inst getMaster] getName] -> family
  set strongest {}
  set strength 0
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${family}_(\\d+)\$" [$master getName] -> size] && $size > $strength} {
        set strongest $master
        set strength $size
      }
    }
  }
  if {$strongest ne {} && $strongest ne [$inst getMaster]} {
    $inst swapMaster $strongest
    incr resized
  }
}

# PLACEMENT

foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set blockages [block_clock_wires $new_insts 30000]
detailed_placement
unblock $blockages

# REPAIR

# Only the new cells and the nets they join may change: every other cell and net is held,
# so that the repair buffers and sizes the edit alone.
set touched_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      lappend touched_nets [plain [$net getName]]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
estimate_parasitics -placement
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new_insts {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach name $touched_nets {
  unset_dont_touch [get_nets [escaped $name]]
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
set repair_cells 0
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    incr repair_cells
  }
  if {![dict exists $start_names [$inst getName]]} {
    lappend new_insts $inst
  }
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set blockages [block_clock_wires $new_insts 30000]
detailed_placement
unblock $blockages
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
source flow/supplies.tcl
write_db $::env(STAGE_OUTPUT)_placed.odb

# ROUTING

set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [plain [$net getName]] $net
    }
  }
}
foreach move $moved_pins {
  if {[dict exists $nets [lindex $move 2]]} {
    dict set touched [lindex $move 2] [find_net [lindex $move 2]]
  }
}
dict for {name net} $removal_nets {
  dict set touched $name $net
}
foreach entry $scan_report {
  set next_inst [find_inst [lindex $entry 2]]
  foreach iterm [$next_inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      dict set touched [plain [[$iterm getNet] getName]] [$iterm getNet]
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
lassign [hold_wires [dict values $touched] $new_insts] held ways
puts "release nets held [llength $held], making way [llength $ways]"
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS)/eco1_drc.rpt -or_seed $::env(ROUTE_SEED)
release_wires $held
filler_placement $::env(FILL_CELLS)
check_placement
source flow/supplies.tcl
drt::check_drc -output_file $::env(REPORTS)/eco1_drc.rpt
set violations [regexp -all {violation type} [read [open $::env(REPORTS)/eco1_drc.rpt]]]
puts "router violations: $violations"
if {$violations > 0} {
  error "the router left $violations violations: see $::env(REPORTS)/eco1_drc.rpt"
}
set antennas [check_antennas -report_file $::env(REPORTS)/eco1_antenna.rpt]
puts "antenna violations $antennas"

# REPORT

set report [open $::env(REPORTS)/eco1_edit.rpt w]
puts $report "cells added [llength $new_insts]"
puts $report "nets added [llength $new_nets]"
puts $report "pins moved [llength $moved_pins]"
puts $report "release gates removed [llength $removed_cells]"
foreach name $removed_cells {
  puts $report "removed $name"
}
puts $report "new gates sized up for fanout $resized"
puts $report "cells added by repair $repair_cells"
puts $report "release signals joined $reused"
puts $report "fill cells removed and placed again $removed_fill"
puts $report "nets rerouted [dict size $touched]"
puts $report "release nets making way [llength $ways]"
foreach entry $scan_report {
  puts $report [format "scan %s after %s, before %s" {*}$entry]
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $report [format "placed %-40s %-30s %9.3f %9.3f" [plain [$inst getName]] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report

# The next step takes the edit's cells from this list.
set list_file [open $::env(STAGE_OUTPUT).cells w]
foreach inst $new_insts {
  puts $list_file [plain [$inst getName]]
}
close $list_file

# The next step may repair the nets that made way, and counts them with the nets drawn.
set list_file [open $::env(STAGE_OUTPUT).ways w]
foreach net $ways {
  puts $list_file "way [$net getName]"
}
dict for {name net} $touched {
  puts $list_file "drawn [$net getName]"
}
close $list_file

estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts [format "%s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

source flow/save.tcl
