set timing_mode shift

# TEST CONTROLS
# Loads of a test control past its buffers, less the clock gates' test enables
proc test_control_loads {port} {
  set loads {}
  set drivers [get_ports $port]
  while {[llength $drivers] > 0} {
    set next_drivers {}
    foreach pin [get_fanout -from $drivers -flat -pin_levels 1] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend next_drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {![string match ICG* [get_property $cell ref_name]] || [get_property $pin lib_pin_name] ne "SE"} {
        lappend loads $pin
      }
    }
    set drivers $next_drivers
  }
  return $loads
}

# Scan shift holds scan_en and test_mode high on every load but the test enable (SE) of a clock gate cell, which
# stays free. With SE at 1 the gate's conditional CLK to GCLK arc applies, which has a falling delay only, and the
# timer then drops the unconditional arc, the only one with a rising delay. The flops behind the gate would see no
# rising clock edge and their scan paths would go untimed. A free SE keeps both arcs and adds only the gate's own
# check of SE.
foreach port {scan_en test_mode} {
  set loads [test_control_loads $port]
  if {[llength $loads] > 0} {
    # Every scan multiplexer and test_mode load, with the gates' SE pins left free as above.
    set_case_analysis 1 $loads
  }
}
