source flow/open.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# KEEP-OUT

# The north-east corner stays free of cells and of every wire on met1 to met5.
set size $::env(KEEPOUT_SIZE)
set keepout [list [expr {$die_right - $size}] [expr {$die_top - $size}] $die_right $die_top]
create_blockage -region $keepout
foreach layer_name {met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}[lmap value $keepout {expr {round($value * $dbu)}}]
}

# Rows are cut back at the keep-out, so that neither taps nor legalised cells land there.
# They stop a margin short of it, because the grid trims every rail that touches the
# keep-out and a row right beside it would lose its rail.
set margin [expr {round($::env(KEEPOUT_ROW_MARGIN) * $dbu)}]
set keepout_left [expr {round([lindex $keepout 0] * $dbu) - $margin}]
set keepout_bottom [expr {round([lindex $keepout 1] * $dbu) - $margin}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {($keepout_left - [$box xMin]) / $site_width}]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orientation HORIZONTAL $sites $site_width
  }
}

# HALOS AND TAPS

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# CHANNELS

# Between two SRAMs that face each other, a narrow channel is kept free of logic
# altogether and a wide one at both of its mouths, where routes enter it. The
# blockages are soft, so that repair can still put buffers there.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
set halo $::env(MACRO_HALO)
set depth $::env(CHANNEL_MOUTH_DEPTH)
set channels 0
foreach first $macros {
  foreach second $macros {
    lassign $first left bottom right top
    lassign $second other_left other_bottom other_right other_top
    set x1 [expr {max($left, $other_left)}]
    set x2 [expr {min($right, $other_right)}]
    set y1 [expr {max($bottom, $other_bottom)}]
    set y2 [expr {min($top, $other_top)}]
    set regions {}
    if {$x2 > $x1 && $other_bottom > $top} {
      set gap [expr {$other_bottom - $top}]
      set y1 [expr {$top + $halo}]
      set y2 [expr {$other_bottom - $halo}]
      if {$gap <= $::env(CHANNEL_NARROW)} {
        lappend regions [list $x1 $y1 $x2 $y2]
      } elseif {$gap <= $::env(CHANNEL_WIDE)} {
        lappend regions [list $x1 $y1 [expr {$x1 + $depth}] $y2] [list [expr {$x2 - $depth}] $y1 $x2 $y2]
      }
    }
    if {$y2 > $y1 && $other_left > $right} {
      set gap [expr {$other_left - $right}]
      set x1 [expr {$right + $halo}]
      set x2 [expr {$other_left - $halo}]
      if {$gap <= $::env(CHANNEL_NARROW)} {
        lappend regions [list $x1 $y1 $x2 $y2]
      } elseif {$gap <= $::env(CHANNEL_WIDE)} {
        lappend regions [list $x1 $y1 $x2 [expr {$y1 + $depth}]] [list $x1 [expr {$y2 - $depth}] $x2 $y2]
      }
    }
    foreach region $regions {
      lassign $region x1 y1 x2 y2
      if {$x2 > $x1 && $y2 > $y1} {
        create_blockage -region $region -soft
        incr channels
      }
    }
  }
}
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
lassign $core_box core_left core_bottom core_right core_top
foreach macro $macros {
  lassign $macro left bottom right top
  set regions {}
  if {$bottom - $core_bottom <= $::env(CHANNEL_NARROW)} {
    lappend regions [list $left $core_bottom $right [expr {$bottom - $halo}]]
  }
  if {$core_top - $top <= $::env(CHANNEL_NARROW)} {
    lappend regions [list $left [expr {$top + $halo}] $right $core_top]
  }
  if {$left - $core_left <= $::env(CHANNEL_NARROW)} {
    lappend regions [list $core_left $bottom [expr {$left - $halo}] $top]
  }
  if {$core_right - $right <= $::env(CHANNEL_NARROW)} {
    lappend regions [list [expr {$right + $halo}] $bottom $core_right $top]
  }
  foreach region $regions {
    lassign $region x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} {
      create_blockage -region $region -soft
      incr channels
    }
  }
}
puts "soft blockages in SRAM channels: $channels"

source flow/save.tcl
