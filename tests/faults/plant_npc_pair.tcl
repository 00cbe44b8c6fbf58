source flow/open.tcl
set block [ord::get_db_block]

# A cell is swapped with the filler run on its left, so that it abuts a cell it must
# never abut, which a legaliser would also have been free to do without the padding.
set pairs [dict create]
foreach pair $npc_row_pairs {
  if {[lindex $pair 4] == 0} {
    dict set pairs [lrange $pair 0 3] 1
  }
}
array set orients {R0 N MX FS MY FN R180 S}

set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set planted 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count && !$planted} {incr i} {
    lassign [lindex $cells $i] left_min left_max left
    if {[[$left getMaster] getName] in $::env(FILL_CELLS)} {
      continue
    }

    # FILLERS BETWEEN
    set fillers {}
    set x $left_max
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $cells $j] next_min next_max next
      if {$next_min != $x || [[$next getMaster] getName] ni $::env(FILL_CELLS)} {
        break
      }
      lappend fillers $next
      set x $next_max
    }
    if {$fillers eq {} || $j == $count} {
      continue
    }
    lassign [lindex $cells $j] right_min right_max right
    if {$right_min != $x || [$right getPlacementStatus] ne "PLACED"} {
      continue
    }
    set key [list [[$left getMaster] getName] $orients([$left getOrient]) \
      [[$right getMaster] getName] $orients([$right getOrient])]
    if {![dict exists $pairs $key]} {
      continue
    }

    # SWAP
    set width [expr {$right_max - $right_min}]
    $right setLocation $left_max $y
    foreach filler $fillers {
      $filler setLocation [expr {[[$filler getBBox] xMin] + $width}] $y
    }
    puts [format "planted: %s (%s) moved by %.2f um to abut %s (%s)" [$right getName] [lindex $key 2] \
      [expr {double($left_max - $right_min) / [$block getDbUnitsPerMicron]}] [$left getName] [lindex $key 0]]
    set planted 1
  }
  if {$planted} {
    break
  }
}
if {!$planted} {
  error "no cell pair of flow/npc_pairs.tcl can be planted"
}

write_db $::env(STAGE_INPUT)
