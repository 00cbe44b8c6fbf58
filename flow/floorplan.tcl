source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA

set cell_area 0.0
set flop_count 0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> flop]} {
    set scan_master [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
    if {$scan_master ne "NULL"} {
      incr flop_count
      set scan_width [expr {double([$scan_master getWidth] - [$master getWidth]) / $dbu}]
      set scan_area [expr {$scan_area + $scan_width * [$master getHeight] / $dbu}]
    }
  }
}

# Taps stand in every row at twice the tap distance, alternating between rows, so they
# take a fixed share of the placeable area rather than of the cells.
set tap [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_share [expr {double([$tap getWidth]) / $dbu / (2.0 * $::env(TAP_DISTANCE))}]
set repair_area [expr {($cell_area + $scan_area) * $::env(REPAIR_ALLOWANCE)}]
set logic_area [expr {$cell_area + $scan_area + $repair_area}]
set placeable_needed [expr {$logic_area / ($::env(TARGET_UTILIZATION) - $tap_share)}]
set tap_area [expr {$placeable_needed * $tap_share}]
set placed_area [expr {$logic_area + $tap_area}]

# MACRO AREA

set halo $::env(MACRO_HALO)
set macro_area 0.0
set halo_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set macro_area [expr {$macro_area + $width * $height}]
  set halo_area [expr {$halo_area + ($width + 2 * $halo) * ($height + 2 * $halo) - $width * $height}]
  incr macro_count
}
set keepout_area [expr {double($::env(KEEPOUT_SIZE)) * $::env(KEEPOUT_SIZE)}]

# OUTLINE

# The die keeps the aspect ratio, and the core lies CORE_MARGIN inside it, so the
# height solves (ratio * h - 2m) (h - 2m) = core area.
set margin $::env(CORE_MARGIN)
set ratio $::env(ASPECT_RATIO)
set core_needed [expr {$placeable_needed + $macro_area + $halo_area + $keepout_area}]
set b [expr {2.0 * $margin * ($ratio + 1)}]
set c [expr {4.0 * $margin * $margin - $core_needed}]
set computed_height [expr {($b + sqrt($b * $b - 4 * $ratio * $c)) / (2 * $ratio)}]
if {$::env(DIE_WIDTH) ne "" && $::env(DIE_HEIGHT) ne ""} {
  set die_width $::env(DIE_WIDTH)
  set die_height $::env(DIE_HEIGHT)
} else {
  set die_height [expr {ceil($computed_height)}]
  set die_width [expr {round($die_height * $ratio)}]
}

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FIGURES

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placeable_area [expr {$core_area - $macro_area - $halo_area - $keepout_area}]
set report [open $::env(REPORTS)/floorplan.rpt w]
foreach {name value} [list \
  synthesized_cell_area_um2 $cell_area \
  scan_flops $flop_count \
  scan_allowance_um2 $scan_area \
  tap_allowance_um2 $tap_area \
  repair_allowance_um2 $repair_area \
  planned_cell_area_um2 $placed_area \
  macros $macro_count \
  macro_area_um2 $macro_area \
  halo_area_um2 $halo_area \
  keepout_area_um2 $keepout_area \
  computed_die_um [format "%.0f x %.0f" [expr {round($computed_height * $ratio)}] [expr {ceil($computed_height)}]] \
  die_um [format "%.2f x %.2f" $die_width $die_height] \
  core_um [format "%.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
  core_area_um2 $core_area \
  placeable_area_um2 $placeable_area \
  planned_utilization [expr {$placed_area / $placeable_area}]] {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.3f $value]
  }
  puts $report [format "%-28s %s" $name $value]
  puts [format "%-28s %s" $name $value]
}
close $report

source flow/save.tcl
