set_thread_count $::env(THREADS)

# KIT

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  read_liberty -corner $corner $::env(LIB_[string toupper $corner])
  foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# NETLIST WITH SUPPLIES

# It must hold every cell of the layout, each with its supply pins tied. The netlist is
# the same for every mode, so only the session given the DEF checks it.
if {[info exists ::env(LAYOUT_DEF)]} {
  set stream [open $::env(LAYOUT_DEF)]
  set components 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^COMPONENTS (\d+)} $line - components]} {
      break
    }
  }
  close $stream
  read_verilog [file join $::env(VIEW_DIR) $::env(DESIGN)_pg.v]
  link_design $::env(DESIGN)
  set instances [[ord::get_db_block] getInsts]
  set untied 0
  foreach instance $instances {
    foreach iterm [$instance getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr untied
      }
    }
  }
  puts "netlist with supplies: [llength $instances] instances for $components in the DEF, $untied supply pins untied"
  if {[llength $instances] != $components || $untied} {
    error "the netlist with supplies does not match the layout"
  }
}

# ABSTRACT

read_lef [file join $::env(VIEW_DIR) $::env(DESIGN).lef]
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "the abstract holds no macro $::env(DESIGN)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set signal_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$mterm getName]
  }
}
puts [format "abstract %s: %.3f x %.3f um, %d signal pins, %d obstruction shapes" [$master getName] \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [llength $signal_pins] [llength [$master getObstructions]]]

# TIMING MODELS

# Every pin of the abstract must be a pin of the mode's model at each corner.
set missing 0
foreach corner $::env(CORNERS) {
  set library $::env(VIEW_MODEL)_$corner
  read_liberty -corner $corner [file join $::env(VIEW_DIR) $library.lib]
  if {[get_lib_cells -quiet $library/$::env(DESIGN)] eq ""} {
    error "$library.lib holds no cell $::env(DESIGN)"
  }
  set found 0
  foreach name $signal_pins {
    if {[llength [get_lib_pins -quiet $library/$::env(DESIGN)/[string map {[ \\[ ] \\]} $name]]] == 1} {
      incr found
    } else {
      puts "model $library lacks pin $name"
      incr missing
    }
  }
  puts "model $library: cell $::env(DESIGN), $found of [llength $signal_pins] pins of the abstract"
}
if {$missing} {
  error "$missing pins of the abstract are missing from the models"
}
