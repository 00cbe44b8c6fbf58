source flow/open.tcl

# The netlist leaves out the cells that only fill rows or tie wells.
file mkdir [file dirname $::env(FINAL)]
write_def $::env(FINAL).def
write_db $::env(FINAL).odb
set physical {}
foreach master [concat $::env(FILL_CELLS) $::env(TAP_CELL)] {
  lappend physical $master
}
write_verilog -remove_cells $physical $::env(FINAL).v
