set ::env(CORNERS) $::env(ECO_SLEW_CORNERS)
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slews are checked with test_mode and scan_en free, so that every mode's paths into a
# net count, shift's clock muxes included. Slack is taken with both held at 0, as in
# the functional modes, since the free scan paths meet neither setup nor hold.
unset_case_analysis [get_ports test_mode]

# Stage limit, under the specification's 0.5 ns
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]

proc slacks {} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set result [list [worst_slack -max] [worst_slack -min]]
  unset_case_analysis [get_ports {test_mode scan_en}]
  return $result
}

proc extract {name} {
  foreach corner $::env(CORNERS) {
    extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
    write_spef $::env(SPEF_DIR)/${name}_$corner.spef
    read_spef -corner $corner $::env(SPEF_DIR)/${name}_$corner.spef
  }
}

# Pins over their slew or capacitance limit at one corner, as {kind pin limit value}.
proc limit_misses {corner args} {
  set file $::env(REPORTS)/$::env(STAGE)_limits.rpt
  report_check_types -max_slew -max_capacitance -violators -corner $corner -digits 3 {*}$args > $file
  set channel [open $file]
  set misses {}
  set kind ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> pin limit value]} {
      lappend misses [list $kind $pin $limit $value]
    }
  }
  close $channel
  return $misses
}

proc report_misses {} {
  set all {}
  foreach corner $::env(CORNERS) {
    set misses [limit_misses $corner]
    set file $::env(REPORTS)/$::env(STAGE)_worst.rpt
    report_check_types -max_slew -corner $corner -digits 3 -max_count 1 > $file
    set channel [open $file]
    regexp -line {^(\S+)\s+\S+\s+(\S+)\s+\S+ \((?:VIOLATED|MET)\)} [read $channel] -> worst_pin worst_slew
    close $channel
    set slew_misses [llength [lsearch -all -index 0 $misses slew]]
    puts "slew: $slew_misses pins over at $corner, worst $worst_pin $worst_slew ns"
    if {[llength $misses] > $slew_misses} {
      puts "capacitance: [expr {[llength $misses] - $slew_misses}] pins over at $corner"
    }
    foreach miss $misses {
      lappend all [list $corner {*}$miss]
    }
  }
  return $all
}

proc net_misses {net} {
  set misses {}
  foreach corner $::env(CORNERS) {
    lappend misses {*}[limit_misses $corner -net [$net getName]]
  }
  return $misses
}

# Drive strengths of a cell's own family, the same function and footprint, smallest first.
proc family_sizes {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> stem]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${stem}_*] {
    set name [get_name $cell]
    set usable [regexp "^${stem}_(\\d+)\$" $name -> drive]
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      lappend sizes [list $drive $name]
    }
  }
  return [lmap size [lsort -unique -integer -index 0 $sizes] {lindex $size 1}]
}

proc wire_points {net} {
  set points {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $points
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint] 0 1]
    }
  }
  return $points
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# MEND

# A net is mended first by the smallest driver of its family that brings every pin of
# the net and of the driver's input nets inside the limits. Where none does, the far
# loads get a buffer halfway along the routed wire, which is where a detoured route
# splits into two even halves; the next round sizes what is still over.
proc mend {net misses} {
  global block dbu
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set missed_pins [lmap miss $misses {lindex $miss 2}]
  set far {}
  if {$driver eq "" || [$driver getName] ni $missed_pins} {
    foreach iterm $loads {
      if {[$iterm getName] in $missed_pins} {
        lappend far $iterm
      }
    }
  }
  if {[llength $far] == 0} {
    set far $loads
  }

  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input_nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend input_nets [$iterm getNet]
      }
    }
    set sizes [family_sizes $master]
    foreach size [lrange $sizes [expr {[lsearch $sizes $master] + 1}] end] {
      replace_cell [$inst getName] $size
      set left [llength [net_misses $net]]
      foreach input_net $input_nets {
        incr left [llength [net_misses $input_net]]
      }
      if {$left == 0} {
        puts "[$net getName]: $master [$inst getName] sized to $size"
        return
      }
    }
    replace_cell [$inst getName] $master
    set source [center $inst]
  } else {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set sink_x 0
  set sink_y 0
  foreach iterm $far {
    lassign [center [$iterm getInst]] x y
    set sink_x [expr {$sink_x + $x / double([llength $far])}]
    set sink_y [expr {$sink_y + $y / double([llength $far])}]
  }
  set sink [list $sink_x $sink_y]
  set location $sink
  set best -1
  foreach point [wire_points $net] {
    set reach [expr {min([distance $point $source], [distance $point $sink])}]
    if {$reach > $best} {
      set best $reach
      set location $point
    }
  }
  set buffer $::env(ECO_SLEW_BUFFER)
  if {$driver ne "" && [string match *clk* [[[$driver getInst] getMaster] getName]]} {
    set buffer $::env(ECO_SLEW_CLOCK_BUFFER)
  }
  set microns [lmap value $location {expr {$value / double($dbu)}}]
  insert_buffer -buffer_cell $buffer -load_pins [lmap iterm $far {$iterm getName}] \
    -location $microns -buffer_name slew_buf -net_name slew_net
  puts [format "%s: %s at (%.1f, %.1f) drives %d loads" [$net getName] $buffer {*}$microns [llength $far]]
}

file mkdir $::env(SPEF_DIR)
extract eco_slew
lassign [slacks] setup_before hold_before
puts [format "before: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# The trunk and the root cells are held, so their nets are not mended. They are judged
# against the specification's limit alone, without the stage's margin.
proc held {net} {
  if {[$net isDoNotTouch]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
      return 1
    }
  }
  return 0
}

# A held net over the limit stops the stage, unless an item of the row held-slew in
# signoff/pending names its pin, or the net alone, with the corner and the quantity, and
# the measured figure is no worse than the item's. Such a miss goes to the held-slew
# report, which check-held-slew judges against the same row. The report holds the held
# misses of the last call only, that is of the layout as saved.
set held_items [dict create {*}$::env(HELD_SLEW_ITEMS)]

proc mendable {misses} {
  global held_items held_misses
  set held_misses [dict create]
  set block [ord::get_db_block]
  set kept {}
  foreach miss $misses {
    lassign $miss corner kind pin limit value
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![held [$iterm getNet]]} {
      lappend kept $miss
      continue
    }
    set net [[$iterm getNet] getName]
    if {$kind eq "slew" && $value <= $::env(SPEC_MAX_SLEW)} {
      puts "held net $net: $pin at $value ns, within $::env(SPEC_MAX_SLEW) ns at $corner"
      continue
    }
    set figure ""
    foreach name [list "$net $pin $corner $kind" "$net $corner $kind"] {
      if {[dict exists $held_items $name]} {
        set figure [dict get $held_items $name]
        break
      }
    }
    if {$figure eq ""} {
      error "held net $net: $kind $value at $pin over the limit at $corner, not listed as pending"
    }
    if {$value > $figure} {
      error "held net $net: $kind $value at $pin at $corner, over the $figure listed as pending"
    }
    puts "held net $net: $kind $value at $pin over the limit at $corner, listed as pending at $figure"
    dict set held_misses "$corner $kind $pin" "held net $net: $kind $value at $pin at $corner"
  }
  return $kept
}

for {set round 1} {1} {incr round} {
  set misses [mendable [report_misses]]
  if {[llength $misses] == 0} {
    break
  }
  if {$round > $::env(ECO_SLEW_ROUNDS)} {
    error "[llength $misses] limit checks still fail after $::env(ECO_SLEW_ROUNDS) rounds"
  }

  set by_net [dict create]
  foreach miss $misses {
    set iterm [$block findITerm [lindex $miss 2]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no net for [lindex $miss 2]"
    }
    dict lappend by_net [[$iterm getNet] getName] $miss
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
  dict for {name net_misses} $by_net {
    mend [$block findNet $name] $net_misses
  }

  # Only the new and resized cells may move.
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
  puts "round $round: [dict size $by_net] nets mended, [dict size $touched] nets drawn again"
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

  extract eco_slew
}

set report [open $::env(REPORTS)/held_slew.rpt w]
dict for {key text} $held_misses {
  puts $report "FAIL $text"
}
puts $report "held slew [dict size $held_misses] misses"
close $report

lassign [slacks] setup hold
puts [format "after: setup %.3f ns, hold %.3f ns" $setup $hold]
if {($setup < 0 && $setup < $setup_before) || ($hold < 0 && $hold < $hold_before)} {
  error [format "the slew repair left setup at %.3f ns and hold at %.3f ns" $setup $hold]
}

source flow/save.tcl
