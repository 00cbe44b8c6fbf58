source flow/open.tcl

# PORT BUFFERS

# Every data input drives one buffer of its own, which later repairs must not fold into
# logic.
buffer_ports -inputs
set port_buffers {}
foreach port [all_inputs -no_clocks] {
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_buffer]} {
      lappend port_buffers $cell
    }
  }
}
set_dont_touch $port_buffers
puts "port buffers: [llength $port_buffers]"

# DESIGN RULES

# The scan enable reaches every scan flop from one port, and this repair gives it its
# buffer tree.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

detailed_placement

# SETUP

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement
source flow/supplies.tcl

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/save.tcl
