source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set edge $::env(MACRO_EDGE_CHANNEL)
set street $::env(MACRO_STREET)

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# The pins of an SRAM route only where its top edge sits just above a line of the
# 6.9 um grid, so every SRAM is moved up onto the next such place.
proc snap_bottom {bottom height} {
  set pitch $::env(MACRO_TOP_PITCH)
  set offset $::env(MACRO_TOP_OFFSET)
  set top [expr {ceil(($bottom + $height - $offset) / $pitch) * $pitch + $offset}]
  return [format %.3f [expr {$top - $height}]]
}

# PLAYOUT COLUMN

# Port 0 (write) lies on the south edge of an SRAM in R0 and port 1 (read) on the north
# edge. The lower two face each other across the read channel, the upper two share the
# write channel, and the top one reads towards the logic above it.
set playout [macros_of $block sky130_sram_2kbyte_1rw1r_32x512_8]
set master [[lindex $playout 0] getMaster]
set playout_height [expr {[$master getHeight] / double($dbu)}]
set x $::env(PLAYOUT_X)
set y [expr {$core_bottom + $edge}]
set gaps [list $::env(PLAYOUT_READ_CHANNEL) $::env(PLAYOUT_WRITE_CHANNEL)]
foreach inst $playout orientation {R0 MX R0} gap [concat $gaps 0] {
  set y [snap_bottom $y $playout_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set y [expr {$y + $playout_height + $gap}]
}

# HISTORY GRID

# Four rows of SRAMs fill the height in columns from the east edge. Rows 1 and 2 face
# each other across read channel 1, rows 3 and 4 across read channel 2, rows 2 and 3
# share the write channel, and rows 1 and 4 take their write data from the edge channels.
# The north-east slot is left to the keep-out.
set history [macros_of $block sky130_sram_1kbyte_1rw1r_32x256_8]
set master [[lindex $history 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set columns [expr {int(ceil(([llength $history] + 1) / 4.0))}]
set write_channel $::env(HISTORY_WRITE_CHANNEL)
set read_channel [expr {($core_top - $core_bottom - 2 * $edge - 4 * $height - $write_channel - 4 * $::env(MACRO_TOP_PITCH)) / 2.0}]
set row_bottoms [list [snap_bottom [expr {$core_bottom + $edge}] $height]]
foreach gap [list $read_channel $write_channel $read_channel] {
  lappend row_bottoms [snap_bottom [expr {[lindex $row_bottoms end] + $height + $gap}] $height]
}
set slots {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$core_right - $::env(MACRO_HALO) - ($columns - $column) * $width - ($columns - $column - 1) * $street}]
  set x [format %.2f [expr {floor($x / $site_width) * $site_width}]]
  foreach row {0 1 2 3} orientation {R0 MX R0 MX} {
    if {$row == 3 && $column == $columns - 1} {
      continue
    }
    lappend slots [list $x [lindex $row_bottoms $row] $orientation]
  }
}
foreach inst $history slot [lrange $slots end-[expr {[llength $history] - 1}] end] {
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# HALOS

set halo [expr {$::env(MACRO_HALO) * $dbu}]
foreach inst [concat $playout $history] {
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "%-40s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}

source flow/save.tcl
