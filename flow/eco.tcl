set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Every mode holds test_mode constant, so its nets are timed for slew only while it is
# free here.
unset_case_analysis [get_ports test_mode]

# PARASITICS

# Each corner gets the extraction of its own rules, so that the slow corner is timed
# with the most and the fast one with the least capacitance.
file mkdir $::env(SPEF_DIR)
foreach corner $::env(CORNERS) {
  extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
  write_spef $::env(SPEF_DIR)/eco_$corner.spef
  read_spef -corner $corner $::env(SPEF_DIR)/eco_$corner.spef
}

# ROUNDS

# Each round mends what the extracted layout misses and routes the touched nets again.
# Rerouted nets can come out longer than their global routes, so the round is repeated
# on the new extraction, up to a bound.
proc misses {} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [list $setup $hold $limits]
}

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  lassign [misses] setup hold limits
  puts [format "before round %d: setup %.3f ns, hold %.3f ns, limit violations %d" $round $setup $hold $limits]
  # Hold is mended up to the margin, since the final extraction reads the short paths
  # a few picoseconds apart from this one.
  if {$setup >= 0 && $hold >= $::env(ECO_HOLD_MARGIN) && $limits == 0} {
    puts "nothing to mend"
    break
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental

  # Only the limits that fail are mended: with the placement's margins the repair buffers
  # long routed nets that meet their limits, and its buffers land where the wires were.
  if {$limits > 0 && $::env(ECO_DESIGN_REPAIR) eq "before_timing"} {
    repair_design
  }
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  # Hold buffers are set beside their sinks before they are legalised. Left beside the
  # driver, a small hold buffer drives the whole wire (hold108160 in R22, a buf_1 on
  # 220 um of met3, 0.79 ns of slew at ss).
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend sinks [$load getInst]
          }
        }
      }
    }
    if {[llength $sinks] == 1} {
      $inst setLocation {*}[[lindex $sinks 0] getLocation]
    }
  }

  # Only the new and resized cells may move; the rest stay where they were routed.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before [$inst getName]] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The wires of every net whose pins were added, moved or resized are drawn again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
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
  puts "round $round: [dict size $touched] nets drawn again"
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

  foreach corner $::env(CORNERS) {
    extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
    write_spef $::env(SPEF_DIR)/eco_$corner.spef
    read_spef -corner $corner $::env(SPEF_DIR)/eco_$corner.spef
  }
}
lassign [misses] setup hold limits
puts [format "after the rounds: setup %.3f ns, hold %.3f ns, limit violations %d" $setup $hold $limits]

source flow/save.tcl
