source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# POWER

# Without the workload's activity every net toggles at a fixed share of the core clock,
# and each SRAM takes the specification's 5 mW.
set_power_activity -global -activity $::env(IR_ACTIVITY)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(SRAM_POWER) -corner typical
  }
}
estimate_parasitics -placement
report_power -corner typical

# SOURCES

# The chip grid feeds both ends of every met5 strap at the west and east edges, and the
# straps that end at the keep-out from the west alone.
foreach net_name {VDD VSS} voltage {1.8 0.0} {
  set net [$block findNet $net_name]
  set sources [open $::env(REPORTS)/$net_name.vsrc w]
  set count 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box getDX] < [$box getDY]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      foreach x [list [$box xMin] [$box xMax]] {
        if {$x == [$die xMin] || $x == [$die xMax]} {
          puts $sources [format "%.3f, %.3f, %.1f, %.2f" [expr {($x == [$die xMin] ? $x + 2 * $dbu : $x - 2 * $dbu) / double($dbu)}] $y 2.0 $voltage]
          incr count
        }
      }
    }
  }
  close $sources
  puts "$net_name sources $count"
  analyze_power_grid -net $net_name -corner typical -vsrc $::env(REPORTS)/$net_name.vsrc \
    -voltage_file $::env(REPORTS)/$net_name.voltage.csv
}
