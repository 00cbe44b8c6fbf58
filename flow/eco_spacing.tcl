source flow/open.tcl
set block [ord::get_db_block]

# Some pairs of library cells break the NPC spacing rule (npc.2) where they stand side
# by side in a row or across a row boundary, which neither the placer nor the router
# checks. The padding keeps the same-row pairs apart; this finds every pair left, with
# the offsets of flow/npc_pairs.tcl, which open.tcl has read.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set dbu [$block getDbUnitsPerMicron]

# PAIR GEOMETRY

set row_keys [dict create]
set stack_keys [dict create]
set pair_masters [dict create]
set widest_gap 0
set lowest_offset 0
set highest_offset 0
foreach pair $npc_row_pairs {
  lassign $pair left left_orient right right_orient gap
  dict set row_keys $pair 1
  dict set pair_masters $left 1
  dict set pair_masters $right 1
  set widest_gap [expr {max($widest_gap, $gap)}]
}
foreach pair $npc_stack_pairs {
  lassign $pair lower lower_orient upper upper_orient offset
  dict set stack_keys $pair 1
  dict set pair_masters $lower 1
  dict set pair_masters $upper 1
  set lowest_offset [expr {min($lowest_offset, $offset)}]
  set highest_offset [expr {max($highest_offset, $offset)}]
}

# CELLS BY ROW

array set orients {R0 N MX FS MY FN R180 S}
set rows [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $pair_masters $master]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $master $orients([$inst getOrient]) $inst]
  }
}
dict for {y cells} $rows {
  dict set rows $y [lsort -integer -index 0 $cells]
}

# CLOSE PAIRS

set found {}
dict for {y cells} $rows {
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x_min x_max master orient inst
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $cells $j] other_min other_max other_master other_orient other
      if {$other_min - $x_max > $widest_gap * $site_width} {
        break
      }
      set gap [expr {($other_min - $x_max) / $site_width}]
      if {[dict exists $row_keys [list $master $orient $other_master $other_orient $gap]]} {
        lappend found [list $inst $other $x_max [expr {$y + $row_height / 2}]]
      }
    }
  }

  set upper_y [expr {$y + $row_height}]
  if {[dict size $stack_keys] == 0 || ![dict exists $rows $upper_y]} {
    continue
  }
  foreach lower $cells {
    lassign $lower x_min x_max master orient inst
    foreach upper [dict get $rows $upper_y] {
      lassign $upper other_min other_max other_master other_orient other
      set offset [expr {($other_min - $x_min) / $site_width}]
      if {$offset < $lowest_offset} {
        continue
      }
      if {$offset > $highest_offset} {
        break
      }
      if {[dict exists $stack_keys [list $master $orient $other_master $other_orient $offset]]} {
        lappend found [list $inst $other [expr {max($x_min, $other_min)}] $upper_y]
      }
    }
  }
}

puts "close pairs: [llength $found]"
foreach pair $found {
  lassign $pair first second x y
  puts [format "  %s (%s %s) and %s (%s %s) at (%.2f, %.2f)" \
    [$first getName] [[$first getMaster] getName] $orients([$first getOrient]) \
    [$second getName] [[$second getMaster] getName] $orients([$second getOrient]) \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {[llength $found] > 0} {
  error "close pairs break npc.2: [llength $found]"
}

# The check writes no database of its own on the final layout.
if {[info exists ::env(STAGE_OUTPUT)]} {
  source flow/save.tcl
}
