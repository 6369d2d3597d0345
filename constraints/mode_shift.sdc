set timing_mode shift

# TEST CONTROLS
# Loads of a test control past its buffers and inverters, less the clock gates' test enables, by the value that
# reaches them when the control is high. Repair drives a long control net through pairs of inverters.
proc test_control_loads {port} {
  set loads [dict create 0 {} 1 {}]
  set drivers [list [list [get_ports $port] 1]]
  while {[llength $drivers] > 0} {
    set next_drivers {}
    foreach driver $drivers {
      lassign $driver from value
      foreach pin [get_fanout -from $from -flat -pin_levels 1] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_buffer]} {
          lappend next_drivers [list [get_pins -of_objects $cell -filter "direction == output"] $value]
        } elseif {[get_property $lib_cell is_inverter]} {
          lappend next_drivers [list [get_pins -of_objects $cell -filter "direction == output"] [expr {1 - $value}]]
        } elseif {![string match ICG* [get_property $cell ref_name]] || [get_property $pin lib_pin_name] ne "SE"} {
          dict lappend loads $value $pin
        }
      }
    }
    set drivers $next_drivers
  }
  return $loads
}

# test_mode is static through a test, so shift holds it high on every load but the test enable (SE) of a clock
# gate cell, which stays free. With SE at 1 the gate's conditional CLK to GCLK arc applies, which has a falling
# delay only, and the timer then drops the unconditional arc, the only one with a rising delay. The flops behind
# the gate would see no rising clock edge and their scan paths would go untimed.
set test_mode_loads [test_control_loads test_mode]
if {[llength [dict get $test_mode_loads 1]] > 0} {
  # Every test_mode load, with the gates' SE pins left free as above.
  set_case_analysis 1 [dict get $test_mode_loads 1]
}
if {[llength [dict get $test_mode_loads 0]] > 0} {
  # The same loads behind an odd number of inverters, which see the control low.
  set_case_analysis 0 [dict get $test_mode_loads 0]
}

# scan_en stays free, so its paths to the scan flops and clock gates are timed like any input. Both the shift
# path and the functional path into each scan flop are then timed at the shift period.
