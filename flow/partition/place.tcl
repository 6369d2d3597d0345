source flow/common/setup.tcl
source flow/partition/$level.tcl
read_stage 7_stitch
read_timing_setup

# PLACEMENT
global_placement -timing_driven -density $place_density

# PORT BUFFERS
# Every port meets a buffer of its own, so that the top drives and loads one
# known cell at each pin.
buffer_ports
estimate_parasitics -placement
repair_design

# Setup is timed in functional mode. The scan controls change only in shift
# mode at 5 ns, so the budget that the flow's SDC gives them does not bind.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set wns_before_repair [sta::worst_slack -max]
set tns_before_repair [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 50 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $results/place_paths_unrepaired.txt
repair_timing -setup
unset_case_analysis [get_ports {scan_en test_mode}]

detailed_placement
optimize_mirroring
check_placement -verbose

# SCAN CHAINS
# One chain for each bit of the scan input port.
set scan_chains [llength [lsearch -all -glob [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] {scan_in\[*}]]
set scan_first_chain 0
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stages {*.stage1*}
source scripts/scan_check.tcl

write_stage 8_place
write_def $results/placed.def

# REPORTS
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match SDFH* [$master getName]]} {
      incr flops
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}

set report [open $results/place_report.txt w]
puts $report [format "cells %d" $cells]
puts $report [format "flops %d" $flops]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]]
puts $report [format "scan_free_setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "scan_free_setup_tns_ps %.1f" [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $results/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_limits.txt

# Functional mode as sign-off times it, with the scan controls held low.
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts $report [format "func_setup_wns_before_repair_ps %.1f" $wns_before_repair]
puts $report [format "func_setup_tns_before_repair_ps %.1f" $tns_before_repair]
puts $report [format "func_setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "func_setup_tns_ps %.1f" [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 50 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $results/place_paths_func.txt
