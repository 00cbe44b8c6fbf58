read_db $::env(STAGE_INPUT)

# Tap, fill and decap cells carry no logic and stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {__(tap|fill|decap)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
