set ::clock_tree_built 1
set ::env(CORNERS) $::env(CLOCK_CORNER)
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set mode [string map [list $::env(DESIGN)_ ""] [file rootname [file tail $::env(MODE_SDC)]]]
set corner $::env(CLOCK_CORNER)
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# PARASITICS

# The extraction of the corner comes in with the design when it is given; a routed
# design without it is extracted here, a placed one estimated.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF_FILES)]} {
  set parasitics extracted
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
  write_spef $::env(CLOCK_REPORT).spef
  read_spef $::env(CLOCK_REPORT).spef
  file delete $::env(CLOCK_REPORT).spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts "clock report $mode $corner ($parasitics parasitics) [file tail $::env(STAGE_INPUT)]"

# SINKS

# A register's latency is the late arrival of its active edge at its clock pin, less the
# edge's own time, so that falling-edge sinks such as lockup latches count alike. The
# SRAM clock pins are sinks of the core like any register.
proc latencies {clock registers} {
  set period [get_property $clock period]
  set rising [dict create]
  foreach cell [all_registers -rise_clock $clock] {
    dict set rising [get_full_name $cell] 1
  }
  set found {}
  foreach cell $registers {
    set edge [expr {[dict exists $rising [get_full_name $cell]] ? "rise" : "fall"}]
    set offset [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      if {[get_name $clock] ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
        continue
      }
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "$corner $mode [get_name $clock]: no arrival at [get_full_name $pin]"
        continue
      }
      lappend found [list [expr {$arrival - $offset}] [get_full_name $pin]]
    }
  }
  return [lsort -real -index 0 $found]
}

set core_registers [dict create]
foreach cell [all_registers -clock core] {
  dict set core_registers [get_full_name $cell] 1
}

# DOMAINS

set targets [dict create]
foreach {name skew insertion} $::env(CLOCK_TARGETS) {
  dict set targets $name [list $skew $insertion]
}
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock report $mode $corner, $parasitics parasitics, [file tail $::env(STAGE_INPUT)]"
puts $report [format "%-10s %7s %9s %9s %9s %9s  %s" clock sinks earliest latest skew target result]
foreach name [dict keys $targets] {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "$corner $mode: no clock $name"
    continue
  }
  set registers {}
  foreach cell [all_registers -clock $clock] {
    if {$name eq "core" || ![dict exists $core_registers [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  set sinks [latencies $clock $registers]
  if {[llength $sinks] == 0} {
    fail "$corner $mode $name: no sinks"
    continue
  }
  lassign [lindex $sinks 0] earliest earliest_pin
  lassign [lindex $sinks end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  lassign [dict get $targets $name] skew_target insertion_target
  set result pass
  if {$skew > $skew_target} {
    fail [format "%s %s %s: skew %.3f ns over %.3f" $corner $mode $name $skew $skew_target]
    set result fail
  }
  if {$latest > $insertion_target} {
    fail [format "%s %s %s: insertion %.3f ns over %.3f" $corner $mode $name $latest $insertion_target]
    set result fail
  }
  puts $report [format "%-10s %7d %9.3f %9.3f %9.3f %4.1f/%3.1f  %s" $name [llength $sinks] $earliest $latest $skew \
    $skew_target $insertion_target $result]
  puts $report "  earliest $earliest_pin"
  puts $report "  latest   $latest_pin"

  # SRAM clock pins
  if {$name eq "core"} {
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
    foreach sink $sinks {
      lassign $sink latency pin
      if {[get_property [get_property [get_pins $pin] instance] is_memory]} {
        puts $report [format "  sram %-50s %9.3f %+8.3f from the mean" $pin $latency [expr {$latency - $mean}]]
      }
    }
  }
}

# CORE SEGMENTS

# The latest core sink's clock path is cut at the core root, the group splitter, the
# tap driver and the gate copy or balance buffer, and each segment is set against the
# plan's budget. Every point of the path carries the same source edge, so a falling
# sink's arrivals all lose the half period.
proc segment_path {pin edge} {
  set found {}
  set root [get_full_name [get_property [get_clocks core] sources]]
  for {set step 0} {$step < 40} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_property $driver instance]
    lappend found [list [get_full_name $cell] [get_property $driver arrival_max_$edge]]
    if {[get_full_name $driver] eq $root} {
      break
    }
    if {[get_property $cell is_inverter] || [string match *nand* [get_property $cell ref_name]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set pin [get_full_name [lindex $inputs 0]]
    foreach input $inputs {
      if {[get_property $input is_clock]} {
        set pin [get_full_name $input]
      }
    }
  }
  return [lreverse $found]
}

set core_sinks [latencies [get_clocks core] [all_registers -clock core]]
if {[llength $core_sinks] > 0} {
  lassign [lindex $core_sinks end] latest latest_pin
  set rising [dict create]
  foreach cell [all_registers -rise_clock core] {
    dict set rising [get_full_name $cell] 1
  }
  set edge [expr {[dict exists $rising [get_full_name [get_property [get_pins $latest_pin] instance]]] ? "rise" : "fall"}]
  set offset [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks core] period] / 2.0}]
  set path [segment_path $latest_pin $edge]
  set marks [dict create root [lindex $path 0 1]]
  set gate_seen 0
  foreach step [lrange $path 1 end] {
    lassign $step name arrival
    if {[string match clock_trunk_group_* $name]} {
      dict set marks trunk $arrival
    } elseif {[string match clock_trunk_tap_* $name] || [string match clock_trunk_early_* $name]} {
      dict set marks distribution $arrival
    } elseif {!$gate_seen && [dict exists $marks distribution] && ([string match clock_balance_* $name] || [get_property [get_cells $name] is_clock_gate])} {
      dict set marks gate $arrival
      set gate_seen 1
    }
  }
  dict set marks leaves [expr {$latest + $offset}]
  set budget [dict create {*}$::env(CLOCK_BUDGET)]
  puts $report "core segments of the latest sink $latest_pin (budget at ss):"
  set last 0.0
  foreach segment {root trunk distribution gate leaves} {
    if {![dict exists $marks $segment]} {
      puts $report [format "  %-13s not found on the path" $segment]
      continue
    }
    set arrival [expr {[dict get $marks $segment] - $offset}]
    puts $report [format "  %-13s %7.3f ns, at %7.3f ns, budget %5.2f" $segment [expr {$arrival - $last}] $arrival \
      [dict get $budget $segment]]
    set last $arrival
  }
}

# CORE ROOT PHASES

# The root passes each edge of the selected source along its own path through the
# mux, so the high phase is half the period plus the fall delay less the rise delay.
set root [get_property [get_clocks core] sources]
set period [get_property [get_clocks core] period]
set rise [get_property $root arrival_max_rise]
set fall [get_property $root arrival_max_fall]
if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6} {
  fail "$corner $mode: no arrival at the core root [get_full_name $root]"
} else {
  set fall_delay [expr {$fall - $period / 2.0}]
  set high [expr {$period / 2.0 + $fall_delay - $rise}]
  set low [expr {$period - $high}]
  set result pass
  foreach {phase value} [list high $high low $low] {
    if {$value < $::env(CLOCK_PULSE_MIN)} {
      fail [format "%s %s: core root %s phase %.3f ns under %.3f" $corner $mode $phase $value $::env(CLOCK_PULSE_MIN)]
      set result fail
    }
  }
  puts $report [format "core root %s: rise delay %.3f, fall delay %.3f, high %.3f, low %.3f (at least %.3f)  %s" \
    [get_full_name $root] $rise $fall_delay $high $low $::env(CLOCK_PULSE_MIN) $result]
}

foreach text $failures {
  puts $report "FAIL $text"
}
puts $report [expr {[llength $failures] ? "clocks $mode $corner: [llength $failures] misses" : "clocks $mode $corner: all met"}]
close $report
