# SETTINGS FROM MAKE
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES OF THE CORNERS
# Stages from the clock tree on load the fast corner too, for hold.
if {[info exists ::env(HOLD_LIB_FILES)]} {
  define_corners slow fast
  foreach liberty $::env(LIB_FILES) {
    read_liberty -corner slow $liberty
  }
  foreach liberty $::env(HOLD_LIB_FILES) {
    read_liberty -corner fast $liberty
  }
} else {
  foreach liberty $::env(LIB_FILES) {
    read_liberty $liberty
  }
}

# BARRED CELLS
set_dont_use $::env(DONT_USE_CELLS)

proc read_stage {name} {
  read_db $::results/$name.odb
}

proc write_stage {name} {
  write_db $::results/$name.odb
}

# TIMING SETUP
proc read_timing_setup {} {
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl

  # Clock wires are estimated as M5, where the tree is routed; the platform's
  # value for them is over twice M5's resistance.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

  # On-chip variation of 5%, and 10% through the memories, whose views are typical only.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  foreach macro $::env(MACRO_CELLS) {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  }
}

# Repairs behind the clock tree keep a small margin at every end, for what
# routing and extraction add to the estimates: at global route a margin of 0
# left the lane 5 ps short of setup on extracted wires. Hold at a lane's port
# registers reads up to 8 ps worse in the sign-off's timing than here, and
# flat timing of lane 3 put one input 0.3 ps short with a margin of 10 ps.
set setup_margin 15
set hold_margin 15

# Stages behind the clock tree time propagated clocks, and the port budgets
# count from the registers' mean clock arrival.
proc read_clocked_timing_setup {} {
  set ::clock_tree_built 1
  read_timing_setup
  set_propagated_clock [all_clocks]
}

# Setup in functional mode at the slow corner, hold at both corners with the
# scan controls free, as lines of a stage's report.
proc write_slack_report {report} {
  puts $report [format "hold_fast_wns_ps %.1f" [sta::worst_slack -min -corner fast]]
  puts $report [format "hold_slow_wns_ps %.1f" [sta::worst_slack -min -corner slow]]
  puts $report [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts $report [format "func_setup_slow_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
  puts $report [format "func_setup_fast_wns_ps %.1f" [sta::worst_slack -max -corner fast]]
  puts $report [format "func_setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# Functional setup paths and hold paths of a stage.
proc write_path_reports {stage} {
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $::results/${stage}_hold_paths.txt
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $::results/${stage}_paths.txt
  unset_case_analysis [get_ports {scan_en test_mode}]
}
