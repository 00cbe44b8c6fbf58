source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set keepout_left [expr {$die_right - $::env(KEEPOUT_SIZE)}]
set keepout_bottom [expr {$die_top - $::env(KEEPOUT_SIZE)}]
set halo $::env(MACRO_HALO)
set pitch $::env(PIN_PITCH)

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq ""} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc macro_boxes {master_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  return $boxes
}

# Pins of one group go along an edge in bus order from the given start, one pitch apart.
proc place_group {names edge layer start step} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $position 0] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      west { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# CLOCKS

# The clock pins enter in the pocket between the north row of history SRAMs and the
# keep-out, where the glitch-free mux and the test muxes stand.
set names [ports samp_a samp_b pkt_clk ring_clk scan_clk]
set pocket_left $core_left
foreach box [macro_boxes sky130_sram_1kbyte_1rw1r_32x256_8] {
  lassign $box left bottom right top
  if {$right < $keepout_left && $top > $keepout_bottom} {
    set pocket_left [expr {max($pocket_left, $right)}]
  }
}
set step [expr {2 * $pitch}]
set start [expr {($pocket_left + $keepout_left - ([llength $names] - 1) * $step) / 2.0}]
place_group $names north $::env(PIN_LAYER_VERTICAL) $start $step

# INGRESS

# The ingress pins face the band of logic above the playout column, where the FIFO and
# the parser are placed.
set names [ports {ing_data\[*} ing_valid ing_first ing_last ing_ready]
set band_bottom 0
foreach box [macro_boxes sky130_sram_2kbyte_1rw1r_32x512_8] {
  set band_bottom [expr {max($band_bottom, [lindex $box 3] + $halo)}]
}
set band_bottom [expr {max($band_bottom, $die_top / 2.0)}]
set start [expr {($band_bottom + $die_top - ([llength $names] - 1) * $pitch) / 2.0}]
place_group $names west $::env(PIN_LAYER_HORIZONTAL) $start $pitch

# IF OUTPUT

# The IF pins sit at the east end of read channel 2, between the third and the fourth
# row of history SRAMs, where the output register is placed.
set names [ports {if_i\[*} {if_q\[*} if_valid if_frame]
set rows [lsort -real -unique [lmap box [macro_boxes sky130_sram_1kbyte_1rw1r_32x256_8] {lindex $box 1}]]
foreach box [macro_boxes sky130_sram_1kbyte_1rw1r_32x256_8] {
  if {[lindex $box 1] == [lindex $rows 2]} {
    set channel_bottom [lindex $box 3]
  }
}
set channel_top [expr {min([lindex $rows 3], $keepout_bottom)}]
set step [expr {min($pitch, ($channel_top - $channel_bottom) / [llength $names])}]
if {$step < 1.5} {
  error "IF pins do not fit read channel 2"
}
set start [expr {($channel_bottom + $channel_top - ([llength $names] - 1) * $step) / 2.0}]
place_group $names east $::env(PIN_LAYER_HORIZONTAL) $start $step

# SOUTH EDGE

# The ring, the frame strobe, the resets and the test controls stand in the middle
# region between the playout column and the history grid, by the ring node and frame
# timing.
set names [ports core_rst_n pkt_rst_n ring_rst_n test_mode scan_en frame_strobe \
  {ring_din\[*} ring_din_strobe {ring_dout\[*} ring_dout_strobe]
set middle_left 0
foreach box [macro_boxes sky130_sram_2kbyte_1rw1r_32x512_8] {
  set middle_left [expr {max($middle_left, [lindex $box 2])}]
}
set middle_right $core_right
foreach box [macro_boxes sky130_sram_1kbyte_1rw1r_32x256_8] {
  set middle_right [expr {min($middle_right, [lindex $box 0])}]
}
set group_width [expr {([llength $names] - 1) * $pitch}]
set group_left [expr {($middle_left + $middle_right - $group_width) / 2.0}]
place_group $names south $::env(PIN_LAYER_VERTICAL) $group_left $pitch
set group_right [expr {$group_left + $group_width}]

# Each chain's scan_in and scan_out stand together under the stripe of the core that the
# chain is stitched through, clear of the middle group.
set chains $::env(SCAN_CHAINS)
set stripe [expr {($core_right - $core_left) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * $stripe - $pitch / 2.0}]
  if {$x + $pitch > $group_left - $pitch && $x < $group_right + $pitch} {
    set x [expr {$x < ($group_left + $group_right) / 2.0 ? $group_left - 3 * $pitch : $group_right + 2 * $pitch}]
  }
  place_group [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $::env(PIN_LAYER_VERTICAL) $x $pitch
}

# Every port must have been placed by one of the groups above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}

source flow/save.tcl
