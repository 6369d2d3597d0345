set timing_mode shift

# Scan shift holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# TEST MODE
# Loads of test_mode past its buffers, less the clock gates' test enables
set test_mode_loads {}
set test_mode_drivers [get_ports test_mode]
while {[llength $test_mode_drivers] > 0} {
  set next_drivers {}
  foreach pin [get_fanout -from $test_mode_drivers -flat -pin_levels 1] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend next_drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
    } elseif {![string match ICG* [get_property $cell ref_name]] || [get_property $pin lib_pin_name] ne "SE"} {
      lappend test_mode_loads $pin
    }
  }
  set test_mode_drivers $next_drivers
}

if {[llength $test_mode_loads] > 0} {
  # test_mode is held at 1 on every load but the test enable (SE) of a clock gate cell, which stays free. With SE at 1
  # the gate's conditional CLK to GCLK arc applies, which has a falling delay only, and the timer then drops the
  # unconditional arc, the only one with a rising delay. The flops behind the gate would see no rising clock edge and
  # their scan paths would go untimed. A free SE keeps both arcs and adds only the gate's own check of SE.
  set_case_analysis 1 $test_mode_loads
}
