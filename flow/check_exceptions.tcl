source flow/open.tcl

# Proves, with the mode's case analysis, the timing exceptions that rest on scan_en:
# in the functional modes no scan input of the mux flops is selected, and in shift
# every cut data input is deselected or feeds only deselected data inputs.

proc scan_select {cell} {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SCE"]
  if {$pin eq ""} {
    return ""
  }
  return [sta::pin_sim_logic_value $pin]
}

proc pin_name {pin} {
  return [get_property $pin lib_pin_name]
}

set checked 0
set failures 0
proc fail {message} {
  incr ::failures
  puts "fail: $message"
}

# FUNCTIONAL MODES

if {[info exists ::scan_hop_inputs]} {
  foreach pin $::scan_hop_inputs {
    set cell [get_cells -of_objects $pin]
    set select [scan_select $cell]
    incr checked
    if {[pin_name $pin] ne "SCD" || $select ne "0"} {
      fail "[get_full_name $pin]: scan enable reads '$select'"
    }
  }
}

# SHIFT

if {[info exists ::shift_hold_cut]} {
  foreach pin $::shift_hold_cut {
    set cell [get_cells -of_objects $pin]
    set select [scan_select $cell]
    incr checked
    if {[pin_name $pin] ne "D"} {
      fail "[get_full_name $pin] is not a data input"
    } elseif {$select ne ""} {
      if {$select ne "1"} {
        fail "[get_full_name $pin]: scan enable reads '$select'"
      }
    } else {
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      set loads [get_fanout -from $outputs -endpoints_only]
      if {$loads eq ""} {
        fail "[get_full_name $pin]: its register drives no endpoint"
      }
      foreach load $loads {
        set load_select [scan_select [get_cells -of_objects $load]]
        if {[pin_name $load] ne "D" || $load_select ne "1"} {
          fail "[get_full_name $pin]: its register feeds [get_full_name $load], which shift selects"
        }
      }
    }
  }
}

puts "exception pins checked $checked, failures $failures"
if {$checked == 0} {
  error "the constraints name no pin whose exception rests on scan_en"
}
if {$failures > 0} {
  error "$failures exception pins are not proven"
}
