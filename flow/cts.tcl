source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc db_inst {cell} {
  return [[ord::get_db_block] findInst [get_full_name $cell]]
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc names {objects} {
  set found [dict create]
  foreach object $objects {
    dict set found [get_full_name $object] 1
  }
  return $found
}

# CLOCK ROOTS

# The root of each tree is the last cell of its test mux: the core's is where the SDC
# defines the core clock, the others drive the registers of their port clock.
set core_root [get_property [get_clocks core] sources]
set source_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend source_ports $source
    }
  }
}
lappend source_ports {*}[get_ports -quiet scan_clk]
set root_pins [list $core_root]
foreach clock [get_clocks {pkt_clk ring_clk}] {
  set sink [lindex [all_registers -clock $clock -clock_pins] 0]
  lappend root_pins [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
}

# The root cells are those on the way from the clock ports to the roots: source test
# muxes, the glitch-free mux and the core test mux.
# The sample roots clock only the branch registers, through their own buffers, since
# the branch gates take the ports ahead of them; their cells stand in the row too.
set sample_roots {}
set core_cells [names [all_registers -clock core]]
foreach clock [get_clocks {samp_a samp_b}] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $core_cells [get_full_name [get_property $pin instance]]]} {
      break
    }
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  while {[get_property [get_property $driver instance] is_buffer]} {
    set buffer_input [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
    set driver [get_pins -of_objects [get_nets -of_objects $buffer_input] -filter "direction == output"]
  }
  lappend sample_roots $driver
}
set on_root_path [names [get_fanin -to [concat $root_pins $sample_roots] -only_cells -trace_arcs all]]
set root_cells {}
foreach cell [get_fanout -from $source_ports -only_cells -trace_arcs all] {
  if {[get_full_name $cell] ne "" && [dict exists $on_root_path [get_full_name $cell]]} {
    lappend root_cells $cell
  }
}
set root_names [names $root_cells]

# The branch registers of samp_a and samp_b are the mux's own synchronisers, which no
# core register shares.
set core_registers [names [all_registers -clock core]]
set branch_registers {}
foreach clock [get_clocks {samp_a samp_b}] {
  foreach cell [all_registers -clock $clock] {
    if {![dict exists $core_registers [get_full_name $cell]]} {
      lappend branch_registers $cell
    }
  }
}

# The test inverters that feed nothing but root cells go with them.
foreach cell $root_cells {
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {$driver eq "" || [dict exists $root_names [get_full_name [get_property $driver instance]]]} {
      continue
    }
    set only_roots 1
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      if {![dict exists $root_names [get_full_name [get_property $load instance]]]} {
        set only_roots 0
      }
    }
    if {$only_roots} {
      lappend root_cells [get_property $driver instance]
      dict set root_names [get_full_name [get_property $driver instance]] 1
    }
  }
}

# The roots stand in a row under the clock pins, in the order of the root path, so
# that no source crosses the die ahead of the mux and each stage drives a few microns
# of wire: the phases of the core clock depend on it.
set level [dict create]
foreach cell $root_cells {
  dict set level [get_full_name $cell] 0
}
for {set pass 0} {$pass < [llength $root_cells]} {incr pass} {
  foreach cell $root_cells {
    set deepest 0
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      if {$driver ne "" && [dict exists $level [get_full_name [get_property $driver instance]]]} {
        set deepest [expr {max($deepest, [dict get $level [get_full_name [get_property $driver instance]]] + 1)}]
      }
    }
    dict set level [get_full_name $cell] $deepest
  }
}
set ordered {}
dict for {name depth} $level {
  lappend ordered [list $name $depth]
}
set ordered [lsort -integer -index 1 [lsort -dictionary -index 0 $ordered]]

# A clock gate that takes its clock from a port stands right after the first root cell
# on that port's net: the gate's wire hangs on the port's weak driver, where each fF
# narrows the high phase of the core clock by about 2 ps at ss.
foreach port $source_ports {
  set port_loads [names [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]]]
  set gate_entries {}
  foreach pair $ordered {
    set cell [get_cells [lindex $pair 0]]
    if {[dict exists $port_loads [lindex $pair 0]] && [get_property $cell is_clock_gate]} {
      lappend gate_entries $pair
    }
  }
  foreach pair $gate_entries {
    set ordered [lsearch -all -inline -not -exact $ordered $pair]
    set position 0
    foreach other $ordered {
      incr position
      if {[dict exists $port_loads [lindex $other 0]]} {
        break
      }
    }
    set ordered [linsert $ordered $position $pair]
  }
}
set pin_x {}
foreach port $source_ports {
  lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] found x y
  lappend pin_x [expr {$x / double($dbu)}]
}
set width 0.0
foreach pair $ordered {
  set width [expr {$width + [[[$block findInst [lindex $pair 0]] getMaster] getWidth] / double($dbu)}]
}
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x] - $width) / 2.0}]
set y [expr {[$core yMax] / double($dbu) - $row_height}]
foreach pair $ordered {
  set inst [$block findInst [lindex $pair 0]]
  place_at $inst $x $y
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
}
foreach cell $branch_registers {
  place_at [db_inst $cell] [expr {$x - $width / 2.0}] [expr {$y - $row_height}]
}

# The branch registers' own clock buffers go with them. Left where placement put them,
# they hang a long wire on the source root nets, which slows the root path and narrows
# the low phase at the core root.
set branch_buffers [dict create]
foreach cell $branch_registers {
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {$driver ne "" && ![dict exists $root_names [get_full_name [get_property $driver instance]]]} {
    dict set branch_buffers [get_full_name [get_property $driver instance]] [get_property $driver instance]
  }
}
# A clkbuf_2 of the RTL left their clock pins at 0.166 ns of slew at tt (run R17),
# over the 0.15 ns that the registers of a tree may see; a clkbuf_4 has the same
# input load on the source root.
set branch_master [[ord::get_db] findMaster $::env(CTS_BRANCH_BUFFER)]
dict for {name buffer} $branch_buffers {
  place_at [db_inst $buffer] [expr {$x - $width / 2.0}] [expr {$y - 2 * $row_height}]
  [db_inst $buffer] swapMaster $branch_master
}
puts "clock roots: [llength $root_cells] cells: [join [lsort [dict keys $root_names]] { }]"
puts "branch clock buffers: [join [dict keys $branch_buffers] { }]"
puts [format "clock roots: %d cells in %.1f um and %d branch registers under the clock pins" \
  [llength $root_cells] $width [llength $branch_registers]]

# The root path is built from matched inverting pairs whose sizes set the high and
# low phase of the core clock, so no step may resize or replace them.
set fixed_root_cells {}
foreach cell $root_cells {
  if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    lappend fixed_root_cells $cell
  }
}
set_dont_touch $fixed_root_cells

# SRAM CAPTURE FLOPS

# The flops that take an SRAM's read data stand at its read pins, each beside the pin
# of its bit, with the logic between them: the data comes only after the falling edge,
# and the flops share their leaf with the SRAM's read clock below.
set halo [expr {$::env(MACRO_HALO) + 2}]
set srams [get_cells -filter "is_memory"]
foreach sram $srams {
  set box [[db_inst $sram] getBBox]
  set sram_top [expr {[$box yMax] / double($dbu)}]
  set sram_bottom [expr {[$box yMin] / double($dbu)}]
  foreach data_pin [get_pins [get_full_name $sram]/dout1*] {
    lassign [[$block findITerm [get_full_name $data_pin]] getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set y [expr {$y - $sram_bottom < $sram_top - $y ? $sram_bottom - $halo : $sram_top + $halo}]
    foreach cell [get_fanout -from $data_pin -only_cells] {
      if {[get_full_name $cell] ne [get_full_name $sram]} {
        place_at [db_inst $cell] $x $y
      }
    }
  }
}

# SRAM LEAVES

# Each SRAM's read clock pin and its capture flops hang on leaves of their own, a few
# flops each along the read pins, with the SRAM pin on the leaf nearest to it. The tree
# takes each leaf buffer as a sink and builds nothing below it, so that it cannot move
# the SRAM onto a leaf of its own away from its flops.
set leaf_nets {}
foreach sram $srams {
  set read_clock [get_pins [get_full_name $sram]/clk1]
  set clock_net [get_full_name [get_nets -of_objects $read_clock]]
  set flops {}
  foreach register [get_cells -of_objects [get_fanout -from [get_pins [get_full_name $sram]/dout1*] -endpoints_only]] {
    set clock_pin [get_pins -of_objects $register -filter "is_register_clock"]
    if {[get_full_name [get_nets -of_objects $clock_pin]] eq $clock_net} {
      lassign [[db_inst $register] getLocation] x y
      lappend flops [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock_pin]
    }
  }
  set flops [lsort -real -index 0 $flops]
  set count [expr {int(ceil([llength $flops] / double($::env(SRAM_LEAF_SIZE))))}]
  lassign [[$block findITerm [get_full_name $read_clock]] getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set leaves {}
  set nearest 0
  for {set leaf 0} {$leaf < $count} {incr leaf} {
    set members [lrange $flops [expr {$leaf * [llength $flops] / $count}] [expr {($leaf + 1) * [llength $flops] / $count - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    lappend leaves [list [lmap member $members {lindex $member 2}] $x $y]
    if {abs($x - $pin_x) < abs([lindex $leaves $nearest 1] - $pin_x)} {
      set nearest $leaf
    }
  }
  lset leaves $nearest 0 [concat [lindex $leaves $nearest 0] [list $read_clock]]
  foreach leaf $leaves {
    lassign $leaf pins x y
    set buffer [insert_buffer -buffer_cell $::env(SRAM_LEAF_BUFFER) -load_pins $pins -location [list $x $y] \
      -buffer_name sram_clock -net_name sram_clock]
    lappend leaf_nets [get_full_name [output_net $buffer]]
  }
}
puts "sram leaves: [llength $leaf_nets]"
set_cts_config -skip_nets $leaf_nets

# CLOCK GATES

# Each gate behind a data-path gate, such as a bin's, stands at the centre of its loads,
# where its branch of the tree starts. The data-path gates that the core root clocks are
# copied into the regions by the trunk below.
set root_loads [names [get_pins -of_objects [get_nets -of_objects $core_root] -filter "direction == input"]]
set gates {}
foreach cell [get_cells -filter "is_clock_gate"] {
  set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
  if {![dict exists $root_names [get_full_name $cell]] && ![dict exists $root_loads [get_full_name $clock_pin]]} {
    lappend gates $cell
  }
}
set gate_names [names $gates]

# Repairs before the tree have made some of these gates smaller than the RTL's cell;
# they drive their registers directly and take it back.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
foreach gate $gates {
  set inst [db_inst $gate]
  if {[[$inst getMaster] getName] ne $::env(CTS_GATE_CELL)} {
    $inst swapMaster $gate_master
  }
}
foreach pass {leaf upper} {
  foreach gate $gates {
    set loads [get_pins -of_objects [output_net $gate] -filter "direction == input"]
    set drives_gate 0
    foreach load $loads {
      if {[dict exists $gate_names [get_full_name [get_property $load instance]]]} {
        set drives_gate 1
      }
    }
    if {$drives_gate != ($pass eq "upper")} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [[$block findITerm [get_full_name $load]] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $loads]
    place_at [db_inst $gate] [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]
  }
}

# TRUNK

source flow/clock_trunk.tcl

detailed_placement
check_placement

# TREES

# The branch registers come off the source root nets while the trees are built, since
# the tree builder would balance them against the whole core behind the mux.
set root_nets [names [lmap pin $root_pins {get_nets -of_objects $pin}]]
set detached {}
foreach cell $root_cells {
  set net [output_net $cell]
  if {[llength $net] != 1 || [dict exists $root_nets [get_full_name $net]]} {
    continue
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {![dict exists $root_names [get_full_name [get_property $load instance]]]} {
      lappend detached [list [get_full_name $load] [get_full_name $net]]
    }
  }
}
# The branch gates on the port nets come off them too: the builder takes a gate's
# clock pin for a sink and put two inverters ahead of it on the port (R27, 0.14 ns).
foreach port $source_ports {
  set port_net [get_nets -of_objects $port]
  foreach load [get_pins -quiet -of_objects $port_net -filter "direction == input"] {
    if {[get_property [get_property $load instance] is_clock_gate]} {
      lappend detached [list [get_full_name $load] [get_full_name $port_net]]
    }
  }
}
set held_roots {}
foreach entry $detached {
  set term [$block findITerm [lindex $entry 0]]
  if {[[$term getInst] isDoNotTouch]} {
    [$term getInst] setDoNotTouch 0
    lappend held_roots [$term getInst]
  }
  $term disconnect
}

# The layout tool's hook may add options of its own.
if {![info exists ::clock_tree_options]} {
  set ::clock_tree_options {}
}
# The builder keeps the trunk, which is not to be touched, and builds and balances the
# trees below its taps, through the gate copies.
set_cts_config -buf_list $::env(CTS_TREE_CELLS)
clock_tree_synthesis {*}$::clock_tree_options

foreach entry $detached {
  lassign $entry pin net
  [$block findITerm $pin] connect [$block findNet $net]
}
foreach inst $held_roots {
  $inst setDoNotTouch 1
}

# SMALL CLOCK NETS

# A register whose clock comes straight from a root cell or a clock gate has no tree,
# as the branch registers and clocks of a few registers are left; each such net gets
# one clock buffer for its registers.
set bare [dict create]
foreach clock_pin [all_registers -clock_pins] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {$driver eq ""} {
    continue
  }
  set cell [get_property $driver instance]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    dict lappend bare [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
  }
}
dict for {net pins} $bare {
  insert_buffer -buffer_cell $::env(CTS_SMALL_BUFFER) -load_pins [get_pins $pins] \
    -buffer_name clock_branch -net_name clock_branch
  puts "clock net $net: buffer for [llength $pins] registers"
}

# CLUSTER BALANCE

# The trees below the gate copies and balance buffers come out unequal, and the
# SRAM leaves add a stage (R25: core sinks from 3.81 to 4.47 ns at ss). Delay cells
# at the taps, chosen by the tap drivers' arrivals, made the deep SRAM leaves of an
# early tap the latest sinks (R26, R27), so the balance is done here alone. Each cluster
# whose latest register or SRAM clock pin is earlier than the latest core sink by more than the
# tolerance gets a clock delay cell behind its gate or buffer, the largest whose
# nominal delay fits, in up to two passes.
proc cluster_root {pin} {
  set root ""
  for {set depth 0} {$depth < 12} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set net_name [get_full_name $net]
    if {[dict exists $::cluster_of $net_name]} {
      return [dict get $::cluster_of $net_name]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_property $driver instance]
    if {[get_property $cell is_clock_gate] || [string match clock_balance_* [get_full_name $cell]]} {
      set root [get_full_name $driver]
      break
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      break
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  dict set ::cluster_of $net_name $root
  return $root
}

set core_clock_pins [all_registers -clock core -clock_pins]
foreach sram [get_cells -filter "is_memory"] {
  lappend core_clock_pins {*}[get_pins -of_objects $sram -filter "direction == input && is_clock"]
}
set delay_cells $::env(CTS_CLUSTER_DELAYS)
for {set pass 1} {$pass <= 2} {incr pass} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::cluster_of [dict create]
  set latest_of [dict create]
  set latest 0.0
  set earliest 1e9
  foreach clock_pin $core_clock_pins {
    set arrival [get_property $clock_pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    set root [cluster_root $clock_pin]
    if {$root ne "" && (![dict exists $latest_of $root] || [dict get $latest_of $root] < $arrival)} {
      dict set latest_of $root $arrival
    }
  }
  puts [format "cluster balance pass %d: core sinks %.3f to %.3f ns, %d clusters" $pass $earliest $latest [dict size $latest_of]]
  set delayed 0
  dict for {root arrival} $latest_of {
    set short [expr {$latest - $arrival - $::env(CTS_CLUSTER_TOLERANCE)}]
    set chosen ""
    foreach {cell delay} $delay_cells {
      if {$delay <= $short} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $root]] -filter "direction == input"]
    insert_buffer -buffer_cell $chosen -load_pins $loads -buffer_name clock_cluster_delay \
      -net_name clock_cluster_delay
    incr delayed
  }
  puts "cluster balance pass $pass: $delayed delay cells"
  if {$delayed == 0} {
    break
  }
}
unset_propagated_clock [all_clocks]

detailed_placement
check_placement
source flow/supplies.tcl

# FIGURES

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source flow/save.tcl
