source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS

# Every flip-flop becomes the scan flop of its own family and size, but for the first
# stage of each synchroniser, which stays out of the chains so that no shift pattern
# is ever captured from an asynchronous input.
set swapped 0
set kept {}
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> flop]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {*.stage_q\[0\]*} $name] || [string match {*.stage1_q*} $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [$master getName] at $name"
  }

  # The kit's scan flop has two pins more, so the instance is made again under its own
  # name and joined to the same nets.
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
  dict incr masters [$scan_master getName]
}

source flow/supplies.tcl

# FIGURES

set report [open $::env(REPORTS)/scan_swap.rpt w]
puts $report "scan flops $swapped"
dict for {name count} $masters {
  puts $report [format "  %-28s %6d" $name $count]
}
puts $report "flops kept out of the chains [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts "scan flops $swapped, kept out [llength $kept]"

source flow/save.tcl
