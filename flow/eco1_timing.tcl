set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Revision 1, second step: the edit is routed, and what its extracted wires miss is mended
# on the edit's own cells and nets. Every release cell and net is held, so that the
# frozen placement and the rest of the release's routing stay as they are.

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The edit's cells are listed by the first step.
set edit_cells [dict create]
set list_file [open $::env(ECO_CELL_LIST)]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] ne ""} {
    dict set edit_cells [string trim $line] 1
  }
}
close $list_file
foreach name [dict keys $edit_cells] {
  if {[$block findInst [escaped $name]] eq "NULL" && [$block findInst $name] eq "NULL"} {
    error "the edit's cell $name is not in the database"
  }
}
puts "edit cells [dict size $edit_cells]"

# Release nets that made way for the edit's cells, in the first step or a round, may be
# repaired as well, since their wires changed.
set way_nets [dict create]
set edit_nets [dict create]
set list_file [open $::env(ECO_WAY_LIST)]
foreach line [split [read $list_file] \n] {
  if {![regexp {^(way|drawn) (\S+)$} $line -> kind name]} {
    continue
  }
  if {$kind eq "way"} {
    dict set way_nets $name 1
  }
  dict set edit_nets $name 1
}
close $list_file

# Setup repair prices area low: the edit is small and the core has room.
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)

proc extract {} {
  file mkdir $::env(ECO_SPEF_DIR)
  foreach corner $::env(CORNERS) {
    extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
    write_spef $::env(ECO_SPEF_DIR)/$::env(STAGE)_$corner.spef
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$::env(STAGE)_$corner.spef
  }
}

proc edit_endpoints {} {
  # The worst slack over the endpoints that the edit's cells reach.
  set worst_setup inf
  set worst_hold inf
  foreach name [dict keys $::edit_cells] {
    set cell [get_cells [escaped $name]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        set setup [get_property $end slack_max]
        set hold [get_property $end slack_min]
        if {[string is double -strict $setup] && $setup < $worst_setup} {
          set worst_setup $setup
        }
        if {[string is double -strict $hold] && $hold < $worst_hold} {
          set worst_hold $hold
        }
      }
    }
  }
  return [list $worst_setup $worst_hold]
}

proc limits {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc hold_edit {} {
  # Every release cell and net is held; the edit's cells and the nets they join are free.
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  set ::free_nets [dict create]
  foreach name [dict keys $::edit_cells] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [escaped $name]]
    }
    unset_dont_touch [get_cells [escaped $name]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set ::free_nets [plain [$net getName]] 1
      }
    }
  }
  foreach name [dict keys $::free_nets] {
    unset_dont_touch [get_nets [escaped $name]]
  }
}

# Nets that made way are free for slew and load repair alone: a timing repair would
# redraw them as it likes.
proc free_ways {} {
  foreach name [dict keys $::way_nets] {
    if {[$::block findNet $name] ne "NULL"} {
      unset_dont_touch [get_nets [escaped [plain $name]]]
    }
  }
}

proc hold_ways {} {
  foreach name [dict keys $::way_nets] {
    if {[$::block findNet $name] ne "NULL" && ![dict exists $::free_nets [plain $name]]} {
      set_dont_touch [get_nets [escaped [plain $name]]]
    }
  }
}

extract
lassign [edit_endpoints] setup hold
puts [format "routed edit: setup %.3f ns, hold %.3f ns over the edit's endpoints; design setup %.3f, hold %.3f" \
  $setup $hold [worst_slack -max] [worst_slack -min]]
set report [open $::env(REPORTS)/eco1_timing.rpt w]
puts $report [format "before: edit setup %.3f ns, hold %.3f ns; design setup %.3f ns, hold %.3f ns; limit violations %d" \
  $setup $hold [worst_slack -max] [worst_slack -min] [limits]]

source flow/eco_hold.tcl
set rerouted [dict create]
set round_ways [dict create]
for {set round 1} {$round <= $::env(ECO1_TIMING_ROUNDS)} {incr round} {
  lassign [edit_endpoints] setup hold
  if {$setup >= $::env(ECO1_SETUP_AIM) && $hold >= $::env(ECO_HOLD_MARGIN) && [limits] == 0} {
    puts "round $round: nothing to mend"
    break
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
  hold_edit
  free_ways
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  hold_ways
  repair_timing -setup -setup_margin $::env(ECO1_SETUP_AIM)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]

  # New repair cells join the edit.
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set edit_cells [$inst getName] 1
    }
  }

  # Only new and resized cells may move.
  set locked {}
  set movable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend movable $inst
    }
  }
  set blockages [block_clock_wires $movable 30000]
  detailed_placement
  unblock $blockages
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  source flow/supplies.tcl

  set touched [dict create]
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    lappend changed_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
        dict set rerouted [$net getName] 1
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "round $round: [dict size $touched] nets drawn again"
  global_route -end_incremental
  lassign [hold_wires [dict values $touched] $changed_insts] held ways
  foreach net $ways {
    dict set round_ways [$net getName] 1
    dict set way_nets [$net getName] 1
  }
  puts "round $round: release nets held [llength $held], making way [llength $ways]"
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS)/eco1_timing_drc.rpt -or_seed $::env(ROUTE_SEED)
    release_wires $held
  filler_placement $::env(FILL_CELLS)
  check_placement
  source flow/supplies.tcl
  drt::check_drc -output_file $::env(REPORTS)/eco1_timing_drc.rpt
  set violations [regexp -all {violation type} [read [open $::env(REPORTS)/eco1_timing_drc.rpt]]]
  puts "router violations: $violations"
  if {$violations > 0} {
    error "the router left $violations violations: see $::env(REPORTS)/eco1_timing_drc.rpt"
  }
  set antennas [check_antennas -report_file $::env(REPORTS)/eco1_timing_antenna.rpt]
  puts "antenna violations $antennas"
  if {$antennas > 0} {
    error "the rerouted nets break $antennas antenna rules: see $::env(REPORTS)/eco1_timing_antenna.rpt"
  }
  extract
  lassign [edit_endpoints] setup hold
  puts $report [format "round %d: %d nets drawn again; edit setup %.3f ns, hold %.3f ns; design setup %.3f ns, hold %.3f ns; limit violations %d" \
    $round [dict size $touched] $setup $hold [worst_slack -max] [worst_slack -min] [limits]]
}

lassign [edit_endpoints] setup hold
puts $report [format "after: edit setup %.3f ns, hold %.3f ns; design setup %.3f ns, hold %.3f ns; limit violations %d" \
  $setup $hold [worst_slack -max] [worst_slack -min] [limits]]
puts $report "nets drawn again [dict size $rerouted]"
puts $report "release nets making way [dict size $round_ways]"
foreach name [concat [dict keys $rerouted] [dict keys $round_ways]] {
  dict set edit_nets $name 1
}
puts $report "nets drawn or making way in both steps [dict size $edit_nets]"
puts $report "edit cells [dict size $edit_cells]"
close $report

set list_file [open $::env(STAGE_OUTPUT).cells w]
foreach name [lsort [dict keys $edit_cells]] {
  puts $list_file $name
}
close $list_file

source flow/save.tcl
