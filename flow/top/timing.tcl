# TIMING SETUP
proc read_timing_setup {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

  # The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to M7, and M5 has 19.
  set_wire_rc -clock -layer M5

  # The platform gives the grid's M8 and M9 no resistance; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Behind the tree the port budgets count from the mean arrival at the registers.
proc read_clocked_timing_setup {} {
  set ::clock_tree_built 1
  read_timing_setup
  set_propagated_clock [all_clocks]
}

# STAGE REPORTS
# $stage_summary.txt and the path reports of a stage. Setup is taken in functional mode at the slow
# corner, hold with the scan controls free at the fast corner. The timer gives seconds.
proc scene_named {name} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $name} {
      return $scene
    }
  }
  error "timing.tcl: no corner $name"
}

proc write_stage_report {stage} {
  set results $::env(RESULTS)
  set block [ord::get_db_block]
  set slow [scene_named slow]
  set fast [scene_named fast]

  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
  }

  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set setup_worst [expr {[sta::worst_slack_scene $slow max] * 1e9}]
  set setup_total [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]
  report_checks -path_delay max -corner slow -group_path_count 50 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $results/${stage}_setup.rpt
  unset_case_analysis [get_ports {scan_en test_mode}]
  set hold_worst [expr {[sta::worst_slack_scene $fast min] * 1e9}]
  set hold_total [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}]
  set hold_slow [expr {[sta::worst_slack_scene $slow min] * 1e9}]
  report_checks -path_delay min -corner fast -group_path_count 50 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $results/${stage}_hold.rpt
  report_clock_skew -digits 1 > $results/${stage}_clock.rpt
  report_clock_latency -include_internal_latency -digits 1 >> $results/${stage}_clock.rpt

  set summary [open $results/${stage}_summary.txt w]
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" $area]
  puts $summary [format "setup_worst_ns %.3f" $setup_worst]
  puts $summary [format "setup_tns_ns %.3f" $setup_total]
  puts $summary [format "hold_worst_fast_ns %.3f" $hold_worst]
  puts $summary [format "hold_tns_fast_ns %.3f" $hold_total]
  puts $summary [format "hold_worst_slow_ns %.3f" $hold_slow]
  close $summary
  puts [read [open $results/${stage}_summary.txt]]
}

# WQE OUTPUTS
# Nets from each of the reorder's WQE output pins through its port buffer to the chip pin. Their outside
# budget has room for the port buffer alone, and they meet hold by far at FF, but hold repair keeps slack
# in hand on every end it touches and padded them with up to three buffers each.
proc wqe_output_nets {} {
  set nets {}
  foreach port [get_ports -filter "direction == output" wqe_*] {
    set net [get_nets -of_objects $port]
    lappend nets $net
    set driver [get_pins -of_objects $net -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      lappend nets [get_nets -of_objects $pin]
    }
  }
  return $nets
}
