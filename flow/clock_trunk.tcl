# REGIONS

# The SRAMs leave five logic regions: the north-west block, the middle column, the west
# bands between the playout SRAMs, and the east bands between the rows of history
# SRAMs, split at the middle band into an upper and a lower half.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set playout {}
set history {}
foreach sram [get_cells -filter "is_memory"] {
  set box [[db_inst $sram] getBBox]
  set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  if {[string match *u_playout* [get_full_name $sram]]} {
    lappend playout $outline
  } else {
    lappend history $outline
  }
}
set west_right [tcl::mathfunc::max {*}[lmap box $playout {lindex $box 2}]]
set playout_top [tcl::mathfunc::max {*}[lmap box $playout {lindex $box 3}]]
set history_left [tcl::mathfunc::min {*}[lmap box $history {lindex $box 0}]]
set row_bottoms [lsort -real -unique [lmap box $history {lindex $box 1}]]
set row_tops [lsort -real -unique [lmap box $history {lindex $box 3}]]
set column_lefts [lsort -real -unique [lmap box $history {lindex $box 0}]]
set column_rights [lsort -real -unique [lmap box $history {lindex $box 2}]]
set east_split_y [expr {([lindex $row_tops 1] + [lindex $row_bottoms 2]) / 2.0}]
set east_split_x [expr {([lindex $column_rights 1] + [lindex $column_lefts 2]) / 2.0}]
set upper_band_y [expr {([lindex $row_tops 2] + [lindex $row_bottoms 3]) / 2.0}]
set lower_band_y [expr {([lindex $row_tops 0] + [lindex $row_bottoms 1]) / 2.0}]
set middle_x [expr {($west_right + $history_left) / 2.0}]

# Each region is cut into taps along its long side, so that no tap serves sinks much
# farther than 400 um away.
set region_boxes [dict create \
  north [list $core_left $playout_top $history_left $core_top] \
  middle [list $west_right $core_bottom $history_left $playout_top] \
  bands [list $core_left $core_bottom $west_right $playout_top] \
  upper [list $history_left $east_split_y $core_right $core_top] \
  lower [list $history_left $core_bottom $core_right $east_split_y]]
set tap_splits [dict create {*}$::env(CTS_TAP_SPLITS)]

proc region_of {x y} {
  global west_right playout_top history_left east_split_y
  if {$x >= $history_left} {
    return [expr {$y >= $east_split_y ? "upper" : "lower"}]
  }
  if {$y >= $playout_top} {
    return north
  }
  return [expr {$x >= $west_right ? "middle" : "bands"}]
}

proc tap_of {x y} {
  global region_boxes tap_splits
  set region [region_of $x $y]
  if {$region eq "bands"} {
    return west_0
  }
  lassign [dict get $region_boxes $region] left bottom right top
  set count [dict get $tap_splits $region]
  if {$right - $left >= $top - $bottom} {
    set part [expr {int(($x - $left) / ($right - $left) * $count)}]
  } else {
    set part [expr {int(($y - $bottom) / ($top - $bottom) * $count)}]
  }
  return ${region}_[expr {max(0, min($count - 1, $part))}]
}

# The trunk's levels: one driver beside the core root, which keeps the root's load and
# so its phases as they were, a driver beside it for each group of taps, a splitter for
# each group, and the tap drivers. The west bands are reached through the middle
# column.
set groups {north middle west upper lower}
set trunk_cell $::env(CTS_TRUNK_CELL)

# SINKS

# The loads of the core root net and of the data-path gates that it clocks are shared
# out to the taps by place.
proc pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[[ord::get_db_block] findITerm [get_full_name $pin]] getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A lockup latch stands beside the flop that launches into it, so that it shares that
# flop's tap and gate copy.
# The way back from its data pin may pass the buffers of a long scan hop.
set lockup_master $::env(SCAN_LOCKUP_CELL)
foreach latch [get_cells -filter "ref_name == $lockup_master"] {
  set pin [get_pins -of_objects $latch -filter "direction == input && !is_clock"]
  for {set step 0} {$step < 20} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_property $driver instance]
    if {[get_property $cell is_sequential]} {
      lassign [[db_inst $cell] getLocation] x y
      place_at [db_inst $latch] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
      break
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      break
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

set root_net [get_nets -of_objects $core_root]
set top_gates {}
set ungated [dict create]
foreach load [get_pins -of_objects $root_net -filter "direction == input"] {
  set cell [get_property $load instance]
  if {[get_property $cell is_clock_gate] && ![dict exists $root_names [get_full_name $cell]]} {
    lappend top_gates $cell
    continue
  }
  dict lappend ungated [tap_of {*}[pin_location $load]] $load
}
# The SRAM leaves of a gate take a copy of their own at each tap, which drives them
# directly: behind the leaf buffer they then arrive with the registers of the gate's
# other copies. The SRAM write clock pins take another, so that the cluster balance
# judges them apart from registers: among registers the builder left some of them
# 0.6 ns early.
set sram_leaf_nets [names [get_nets $leaf_nets]]
set gated [dict create]
foreach gate $top_gates {
  foreach load [get_pins -of_objects [output_net $gate] -filter "direction == input"] {
    set tap [tap_of {*}[pin_location $load]]
    set cell [get_property $load instance]
    if {[get_property $cell is_buffer] && [dict exists $sram_leaf_nets [get_full_name [output_net $cell]]]} {
      set tap ${tap}_sram
    } elseif {[get_property $cell is_memory]} {
      set tap ${tap}_write
    }
    dict lappend gated [get_full_name $gate] $tap $load
  }
}

proc tap_base {tap} {
  return [regsub {_(sram|write)$} $tap {}]
}

proc own_copy {tap} {
  return [regexp {_(sram|write)$} $tap]
}

proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# TAP POINTS

# Each tap driver stands at the centroid of its region's sinks.
set tap_sinks [dict create]
dict for {tap pins} $ungated {
  dict lappend tap_sinks $tap {*}$pins
}
dict for {gate entries} $gated {
  foreach {tap pin} $entries {
    dict lappend tap_sinks [tap_base $tap] $pin
  }
}
set tap_points [dict create]
dict for {tap pins} $tap_sinks {
  dict set tap_points $tap [centroid $pins]
  puts [format "clock tap %-12s %6d sinks at (%.0f, %.0f)" $tap [llength $pins] {*}[dict get $tap_points $tap]]
}

# TRUNK CELLS

# Inverters throughout, four on every path, so that each tap is in phase with the
# root. The trunk cells are placed by hand and kept from the repairs.
set trunk_insts {}
set trunk_nets {}

proc trunk_stage {name cell x y input_net} {
  global trunk_insts trunk_nets
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master clock_trunk_$name]
  set net [odb::dbNet_create $block clock_trunk_net_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  place_at $inst [expr {$x - [$master getWidth] / 2.0 / [$block getDbUnitsPerMicron]}] $y
  lappend trunk_insts $inst
  lappend trunk_nets $net
  return $net
}

proc mean_point {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The gates behind a data-path gate, such as the bins', add a gate's delay to their
# registers. Their copies of the data-path gate take the clock two stages early: a
# small inverter of its own on the core root (so that the root's load stays small)
# drives a few branches from west to east, whose long wires run to them.
set second_gates {}
dict for {gate entries} $gated {
  foreach {tap pin} $entries {
    if {[get_property [get_property $pin instance] is_clock_gate]} {
      lappend second_gates $pin
    }
  }
}

# Each group's splitter stands where its long wire from the root ends: at the centre of
# the north-west taps, at the head of the middle column for the middle and west groups,
# in the upper band above the gap between the two east columns of history SRAMs, and
# at the foot of that gap in the lower band.
set root_db_net [$block findNet [get_full_name $root_net]]
lassign [pin_location $core_root] root_x root_y
set group_taps [dict create]
dict for {tap point} $tap_points {
  dict lappend group_taps [lindex [split $tap _] 0] [concat [list $tap] $point]
}
set splitter_points [dict create \
  middle [list $middle_x $playout_top] \
  west [list $middle_x $playout_top] \
  upper [list $east_split_x $upper_band_y] \
  lower [list $east_split_x $lower_band_y]]
if {[dict exists $group_taps north]} {
  dict set splitter_points north [mean_point [lmap tap [dict get $group_taps north] {lrange $tap 1 2}]]
}
set root_stage_net [trunk_stage root $::env(CTS_ROOT_CELL) $root_x [expr {$root_y - 2.72}] $root_db_net]
set tap_nets [dict create]
set group_nets [dict create]
foreach group $groups {
  if {![dict exists $group_taps $group]} {
    continue
  }
  set group_net [trunk_stage root_$group $trunk_cell $root_x [expr {$root_y - 5.44}] $root_stage_net]
  dict set group_nets $group $group_net

  # A long way to the splitter is cut by pairs of repeaters along it, west along the
  # north edge and then south, so that no stage drives much more than a segment.
  lassign [dict get $splitter_points $group] splitter_x splitter_y
  set across [expr {abs($root_x - $splitter_x)}]
  set down [expr {abs($root_y - $splitter_y)}]
  set pairs [expr {max(0, int(ceil(($across + $down) / $::env(CTS_TRUNK_SEGMENT) / 2.0 - 0.5)))}]
  for {set step 1} {$step <= 2 * $pairs} {incr step} {
    set along [expr {($across + $down) * $step / (2.0 * $pairs + 1.0)}]
    if {$along <= $across} {
      set point [list [expr {$root_x + ($splitter_x < $root_x ? -$along : $along)}] [expr {$root_y - 5.44}]]
    } else {
      set point [list $splitter_x [expr {$root_y - ($along - $across)}]]
    }
    set group_net [trunk_stage repeat_${group}_$step $trunk_cell {*}$point $group_net]
  }
  set splitter_net [trunk_stage group_$group $trunk_cell $splitter_x $splitter_y $group_net]
  foreach tap [dict get $group_taps $group] {
    dict set tap_nets [lindex $tap 0] [trunk_stage tap_[lindex $tap 0] $trunk_cell {*}[lrange $tap 1 2] $splitter_net]
  }
}
set early_branches $::env(CTS_EARLY_BRANCHES)
set early_bounds [lsort -real [lmap pin $second_gates {lindex [pin_location $pin] 0}]]
proc early_branch {x} {
  global early_bounds early_branches
  for {set branch 1} {$branch < $early_branches} {incr branch} {
    if {$x < [lindex $early_bounds [expr {$branch * [llength $early_bounds] / $early_branches}]]} {
      return [expr {$branch - 1}]
    }
  }
  return [expr {$early_branches - 1}]
}
if {[llength $second_gates] > 0} {
  set early_root_net [trunk_stage early_root $::env(CTS_EARLY_ROOT_CELL) [expr {$root_x + 6.0}] [expr {$root_y - 2.72}] $root_db_net]
  for {set branch 0} {$branch < $early_branches} {incr branch} {

    # Each branch runs west along the north edge and then south to the centroid of its
    # gates, cut by pairs of repeaters like the groups' wires; its last stage stands at
    # that centroid and drives the copies around it.
    set members {}
    foreach pin $second_gates {
      if {[early_branch [lindex [pin_location $pin] 0]] == $branch} {
        lappend members $pin
      }
    }
    lassign [centroid $members] end_x end_y
    set start_x [expr {$root_x + 6.0}]
    set start_y [expr {$root_y - 5.44 - 2.72 * $branch}]
    set across [expr {abs($start_x - $end_x)}]
    set down [expr {abs($start_y - $end_y)}]
    # Rounded up, so that no stage drives more than a segment: rounded to the nearest,
    # the stages of a 2.8 mm branch came out 711 um long and the first one's driver on
    # the root reached 0.500 ns of slew at ss.
    set length [expr {$across + $down}]
    set pairs [expr {$length <= $::env(CTS_EARLY_SEGMENT) ? 0 : int(ceil($length / $::env(CTS_EARLY_SEGMENT) / 2.0))}]
    set net $early_root_net
    for {set step 0} {$step <= 2 * $pairs} {incr step} {
      set along [expr {$pairs == 0 ? 0.0 : ($across + $down) * $step / (2.0 * $pairs)}]
      if {$along <= $across} {
        set point [list [expr {$start_x + ($end_x < $start_x ? -$along : $along)}] $start_y]
      } else {
        set point [list $end_x [expr {$start_y - ($along - $across)}]]
      }
      set stage [expr {$step == 2 * $pairs ? "early_$branch" : "early_${branch}_feed_$step"}]
      set segment [expr {$pairs == 0 ? 0.0 : ($across + $down) / (2.0 * $pairs)}]
      set cell [expr {$step == 0 && $pairs > 0 && $segment <= $::env(CTS_EARLY_SEGMENT) ? $::env(CTS_EARLY_FEED_CELL) : $trunk_cell}]
      set net [trunk_stage $stage $cell {*}$point $net]
    }
    dict set tap_nets early_$branch $net
  }
}

# GATE COPIES

# A gate behind the data-path gate counts with the registers that it clocks.
proc sink_weight {pins} {
  set weight 0
  foreach pin $pins {
    set cell [get_property $pin instance]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_buffer]} {
      incr weight [llength [get_pins -of_objects [output_net $cell] -filter "direction == input"]]
    } else {
      incr weight
    }
  }
  return $weight
}

# Sinks are cut into clusters of about the given number of registers by halving along
# the longer side at the median, so that each copy's own tree needs two levels.
proc clusters {pins size} {
  if {[sink_weight $pins] <= $size || [llength $pins] < 2} {
    return [list $pins]
  }
  set points [lmap pin $pins {concat [pin_location $pin] [list $pin]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]]
}

# Each data-path gate gets a copy for every cluster of its sinks at each tap, at the
# cluster's centroid and clocked by that tap, and one beside each gate that it clocks,
# such as a bin's, so that the second gate costs no level of tree. The first copy is the
# gate itself. The copies take the gate's enable and test enable nets.
set copied_gates {}
set second_gate_nets {}
dict for {gate entries} $gated {
  set by_tap [dict create]
  foreach {tap pin} $entries {
    dict lappend by_tap $tap $pin
  }

  # A gate's few registers at a tap join its nearest larger group of registers, since a
  # copy with a handful of registers comes out early. The SRAM pins and leaves keep
  # their own copies at each tap: a copy that drove leaf buffers beside registers
  # stopped the tree builder (CTS-0900), and one that took the leaves of two SRAMs
  # 1 mm apart got a tree six levels deep.
  dict for {tap pins} $by_tap {
    if {[own_copy $tap] || [sink_weight $pins] >= $::env(CTS_COPY_MIN)} {
      continue
    }
    lassign [centroid $pins] x y
    set nearest ""
    dict for {other other_pins} $by_tap {
      if {$other eq $tap || [own_copy $other] || [sink_weight $other_pins] < $::env(CTS_COPY_MIN)} {
        continue
      }
      lassign [centroid $other_pins] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $other $distance]
      }
    }
    if {$nearest ne ""} {
      dict lappend by_tap [lindex $nearest 0] {*}$pins
      dict unset by_tap $tap
    }
  }
  set original [$block findInst $gate]
  set master [$original getMaster]
  set count 0
  dict for {tap pins} $by_tap {
    set part 0
    set gate_loads {}
    set other_loads {}
    foreach pin $pins {
      if {[get_property [get_property $pin instance] is_clock_gate]} {
        lappend gate_loads [list $pin]
      } else {
        lappend other_loads $pin
      }
    }
    set groups_of_tap {}
    if {$gate_loads ne {}} {
      foreach cluster [clusters [concat {*}$gate_loads] $::env(CTS_EARLY_COPY_SINKS)] {
        lappend groups_of_tap [list early_[early_branch [lindex [centroid $cluster] 0]] $cluster]
      }
    }
    if {$other_loads ne {}} {
      foreach cluster [clusters $other_loads $::env(CTS_COPY_SINKS)] {
        lappend groups_of_tap [list [tap_base $tap] $cluster]
      }
    }
    foreach entry $groups_of_tap {
      lassign $entry clock_tap cluster
      if {$count == 0} {
        set inst $original
        set output [[$inst findITerm GCLK] getNet]
      } else {
        set name [string map {. _} $gate]_${tap}_$part
        set inst [odb::dbInst_create $block $master $name]
        foreach term [$original getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && [[$term getMTerm] getName] ni {CLK GCLK}} {
            [$inst findITerm [[$term getMTerm] getName]] connect $net
          }
        }
        set output [odb::dbNet_create $block ${name}_clock]
        $output setSigType CLOCK
        [$inst findITerm GCLK] connect $output
      }
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect [dict get $tap_nets $clock_tap]
      place_at $inst {*}[centroid $cluster]
      foreach pin $cluster {
        set term [$block findITerm [get_full_name $pin]]
        if {[$term getNet] ne $output} {
          $term disconnect
          $term connect $output
        }
      }
      lappend copied_gates $inst
      if {[string match early_* $clock_tap]} {
        lappend second_gate_nets [$output getName]
      }
      incr count
      incr part
    }
  }
  puts "clock gate $gate: $count copies"
}

# BALANCE BUFFERS

# The ungated sinks of each tap hang in clusters on clock buffers of about a gate's
# delay, so that they arrive with the gated ones. A cluster too small for a tree of its
# own takes a clock delay cell, which stands in for the levels it lacks.
set balance_master [[ord::get_db] findMaster $::env(CTS_BALANCE_BUFFER)]
set balance_nets {}
dict for {tap pins} $ungated {
  set part 0
  foreach cluster [clusters $pins $::env(CTS_COPY_SINKS)] {
    set master $balance_master
    if {[llength $cluster] < $::env(CTS_COPY_MIN)} {
      set master [[ord::get_db] findMaster $::env(CTS_SMALL_BALANCE_BUFFER)]
    }
    set inst [odb::dbInst_create $block $master clock_balance_${tap}_$part]
    set net [odb::dbNet_create $block clock_balance_net_${tap}_$part]
    $net setSigType CLOCK
    [$inst findITerm A] connect [dict get $tap_nets $tap]
    [$inst findITerm X] connect $net
    foreach pin $cluster {
      set term [$block findITerm [get_full_name $pin]]
      $term disconnect
      $term connect $net
    }
    place_at $inst {*}[centroid $cluster]
    lappend balance_nets $net
    incr part
  }
  puts "clock tap $tap: $part balance buffers for [llength $pins] ungated sinks"
}

# The root now drives only the two root stages of the trunk.
foreach term [$root_db_net getITerms] {
  if {[$term isInputSignal] && [[$term getInst] getName] ni {clock_trunk_root clock_trunk_early_root}} {
    puts "core root still drives [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
}

# TAP BALANCE

# Taps that the trunk reaches early are delayed, so that the trees below them start
# together. The early branch is held a second gate's delay ahead of the taps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc tap_driver {tap} {
  return [expr {[string match early_* $tap] ? "clock_trunk_$tap" : "clock_trunk_tap_$tap"}]
}
proc tap_arrival {tap} {
  return [get_property [get_pins [tap_driver $tap]/Y] arrival_max_rise]
}
set balanced_taps [lsearch -all -inline -not [dict keys $tap_nets] early_*]
set latest [tcl::mathfunc::max {*}[lmap tap $balanced_taps {tap_arrival $tap}]]
set targets [dict create]
foreach tap $balanced_taps {
  dict set targets $tap $latest
}
foreach tap [lsearch -all -inline [dict keys $tap_nets] early_*] {
  dict set targets $tap [expr {$latest - $::env(CTS_SECOND_GATE_LEAD)}]
}

# An early tap gets clock delay cells ahead of its driver, each the slowest one that
# keeps it short of its target.
set tolerance $::env(CTS_TAP_TOLERANCE)
dict for {tap target} $targets {
  for {set count 0} {$count < 2 && [tap_arrival $tap] < $target - 2 * $tolerance} {incr count} {
    set driver [$block findInst [tap_driver $tap]]
    set input [$driver findITerm A]
    set feed [$input getNet]
    lassign [$driver getLocation] x y
    foreach cell $::env(CTS_TAP_DELAYS) {
      set master [[ord::get_db] findMaster $cell]
      set name clock_trunk_delay_${tap}_$count
      set delay [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block clock_trunk_net_delay_${tap}_$count]
      $net setSigType CLOCK
      [$delay findITerm A] connect $feed
      [$delay findITerm X] connect $net
      $input disconnect
      $input connect $net
      $delay setLocation $x [expr {$y + ($count + 1) * [$master getHeight]}]
      $delay setPlacementStatus PLACED
      if {[tap_arrival $tap] <= $target + $tolerance} {
        lappend trunk_insts $delay
        lappend trunk_nets $net
        break
      }
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
    }
  }
  puts [format "clock tap %-12s %.3f ns against %.3f" $tap [tap_arrival $tap] $target]
}
unset_propagated_clock [all_clocks]

# The copies on the early branches drive their few gates directly, since the builder
# would pad these nets to even them out with the registers behind the second gates.
set_cts_config -skip_nets $second_gate_nets

# ROUTING RULE

# The trunk proper, from the core root to the group splitters and along the early
# branches, takes double width and spacing on met3 and met4. The distribution below
# it (splitter and tap outputs, delay cells, the early branches' last stages) spreads
# over a region to many loads, where a wider wire adds load without cutting delay, so
# it takes the double spacing alone.
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
create_ndr -name clock_distribution -spacing {met3 *2 met4 *2}
set wide_nets 0
foreach net $trunk_nets {
  set name [$net getName]
  if {[regexp {^clock_trunk_net_(root|root_.*|repeat_.*|early_root|early_[0-9]+_feed_[0-9]+)$} $name]} {
    assign_ndr -ndr clock_trunk -net $name
    incr wide_nets
  } else {
    assign_ndr -ndr clock_distribution -net $name
  }
}
puts "clock trunk rule: $wide_nets nets at double width and spacing,\
  [expr {[llength $trunk_nets] - $wide_nets}] at double spacing"

set_dont_touch [lmap inst $trunk_insts {get_cells [$inst getName]}]
set_dont_touch [concat [lmap net $trunk_nets {get_nets [$net getName]}] [list $root_net]]
puts "clock trunk: [llength $trunk_insts] stages, [llength $copied_gates] gate copies, [llength $balance_nets] balance buffers"
set_dont_touch [get_cells -filter "is_clock_gate"]
