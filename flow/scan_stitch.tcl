source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]

# Follows a clock net back through buffers, inverters and clock gates to the root's
# test mux, or to a port, so that flops behind one tree share a root.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__(s?dlclkp)_} $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlybuf)[a-z0-9]*_[0-9]+$} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return [string map {\\ {}} [[$driver getInst] getName]]
    }
  }
  return NULL
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# FLOPS

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst getMaster] findMTerm SCE] eq "NULL"} {
    continue
  }
  set clock_pin [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]
  set edge [expr {$clock_pin eq "CLK" ? "rising" : "falling"}]
  set root "[clock_root [[$inst findITerm $clock_pin] getNet]] $edge"
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $root $clock_pin]
}
set roots [dict create]
foreach flop $flops {
  dict incr roots [lindex $flop 3]
}

# ORDER

# The core is cut into as many vertical stripes as there are chains, each holding the
# same number of flops. Each root's flops in a stripe run up its western half and down
# its eastern half, so that every chain starts and ends at the south edge by its own
# scan pins.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set ordered_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set middle [lindex $stripe [expr {[llength $stripe] / 2}] 1]
  set groups [dict create]
  foreach flop $stripe {
    lassign $flop inst x y root
    set half [expr {$x < $middle ? 0 : 1}]
    dict lappend groups $root [list $half [expr {$half == 0 ? $y : -$y}] $flop]
  }
  set ordered_groups {}
  dict for {root members} $groups {
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -index 0 $members]
    lappend ordered_groups [lmap item $members {lindex $item 2}]
  }
  set ordered_groups [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $ordered_groups]

  # Every root change passes through the largest root of the stripe (the core), so each
  # scan path between two roots is one that the constraints already bound as a crossing.
  # The largest group is cut into one piece more than there are smaller ones, so that
  # every chain starts and ends on the core tree: a scan port register on a small tree
  # would sit far from the scan_clk mean of the other port registers.
  set largest [lindex $ordered_groups end]
  set smaller [lrange $ordered_groups 0 end-1]
  set pieces [expr {[llength $smaller] + 1}]
  set ordered {}
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set from [expr {$piece * [llength $largest] / $pieces}]
    set to [expr {($piece + 1) * [llength $largest] / $pieces - 1}]
    lappend ordered {*}[lrange $largest $from $to]
    if {$piece < [llength $smaller]} {
      lappend ordered {*}[lindex $smaller $piece]
    }
  }
  lappend ordered_chains $ordered
}

# STITCH

set lockups 0
set report [open $::env(REPORTS)/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $ordered_chains $chain]
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_root ""
  set previous_clock "NULL"
  set chain_lockups 0
  foreach flop $members {
    lassign $flop inst x y root clock_pin

    # A lockup latch, open while the launching clock is low, holds the bit for half a
    # cycle wherever the chain passes to another clock root.
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr chain_lockups
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q]
    set previous_root $root
    set previous_clock [[$inst findITerm $clock_pin] getNet]
  }

  # scan_out leaves the RTL tied low behind its port buffer. The buffer input, or the
  # port itself where there is none, moves onto the last flop of the chain.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq $::env(TIE_CELL)} {
    $port disconnect
    $port connect $previous_net
  } else {
    [[$driver getInst] findITerm A] connect $previous_net
  }

  set end_name [string map {\\ {}} [[lindex $members end 0] getName]]
  if {[string match {*.stage_q\[0\]*} $end_name] || [string match {*.stage1_q*} $end_name]} {
    error "chain $chain ends on a synchroniser first stage"
  }
  incr lockups $chain_lockups
  puts $report [format "chain %2d  flops %6d  lockups %2d  from %s to %s" $chain [llength $members] $chain_lockups \
    [[$block findBTerm "scan_in\[$chain\]"] getName] [$port getName]]
}

# Tie cells that only fed the scan outputs have nothing left to drive.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TIE_CELL)} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

source flow/supplies.tcl

# FIGURES

set lengths [lmap members $ordered_chains {llength $members}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report [format "flops %d  roots %d  lockups %d  chain length %d to %d (%.1f %% apart)" $total \
  [dict size $roots] $lockups $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
dict for {root count} $roots {
  puts $report [format "  root %-40s %6d" $root $count]
}
close $report
puts "scan chains $chains, flops $total, lockups $lockups, lengths $shortest to $longest"

source flow/save.tcl
