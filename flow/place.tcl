source flow/open.tcl

# IF OUTPUT REGISTER

# The IF output registers must stand by their pins on the east edge, since the output
# budget leaves no room for wire. The blanking added in revision 1 ties if_valid and
# if_frame to the register file's TX_CTRL and STATUS through blank_q, and without a
# bound the placer draws them 1.9 mm west, so they are held in a region at the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_bottom [$core yMax]
set pin_top [$core yMin]
foreach bterm [$block getBTerms] {
  if {[string match if_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set pin_bottom [expr {min($pin_bottom, [$box yMin])}]
    set pin_top [expr {max($pin_top, [$box yMax])}]
  }
}
set reach [expr {round($::env(IF_REGION_DEPTH) * $dbu)}]
set left [expr {[$core xMax] - $reach}]
set bottom [expr {$pin_bottom - $reach}]
set top [expr {$pin_top + $reach}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] + $halo > $left && [$box yMax] <= $pin_bottom} {
    set bottom [expr {max($bottom, [$box yMax] + $halo)}]
  }
  if {[$box xMax] + $halo > $left && [$box yMin] >= $pin_top} {
    set top [expr {min($top, [$box yMin] - $halo)}]
  }
}
set region [odb::dbRegion_create $block if_output]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left $bottom [$core xMax] $top
set group [odb::dbGroup_create $region if_output]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_wola\.if_(i|q|valid|frame)\M} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "IF output region: $members registers, x [expr {$left / double($dbu)}] to [expr {[$core xMax] / double($dbu)}],\
  y [expr {$bottom / double($dbu)}] to [expr {$top / double($dbu)}] um"

# PLACEMENT

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# ARRANGEMENT

# The WOLA must stand in the north band of the history SRAMs and the IFFT in the south
# band. The placer also finds the mirror of this, and a change of the netlist or the
# seed can move it there: with the WOLA in the south band, beside the facing pin rows
# of six SRAMs, the routes ran 3,100 tracks over 115 % and the ECO stages could not
# mend the slew. A placement in the mirror arrangement stops here.
proc mean_register_y {prefix} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${prefix}.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      set sum [expr {$sum + [lindex [$inst getLocation] 1]}]
      incr count
    }
  }
  return [expr {$sum / $count / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set wola_y [mean_register_y u_wola]
set ifft_y [mean_register_y u_ifft]
puts [format "arrangement: WOLA registers at y %.0f um on average, IFFT registers at y %.0f um" $wola_y $ifft_y]
if {$wola_y <= $ifft_y} {
  error "the placement put the WOLA south of the IFFT, the arrangement that does not route"
}
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

source flow/save.tcl
