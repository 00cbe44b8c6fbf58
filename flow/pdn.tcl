source flow/open.tcl

# SUPPLIES

source flow/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# met5 carries the grid alone, so its straps are wide; they run to the west and east
# edges, where the chip grid feeds them.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_MET4_WIDTH) -pitch $::env(PDN_MET4_PITCH) \
  -offset [expr {$::env(PDN_MET4_PITCH) / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_MET5_WIDTH) -pitch $::env(PDN_MET5_PITCH) \
  -offset [expr {$::env(PDN_MET5_PITCH) / 2.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRIDS

# The met5 straps cross every SRAM and drop onto its met4 supply rings.
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -grid_over_boundary -halo 2
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

source flow/save.tcl
