source flow/common/setup.tcl
read_stage 11_route
read_clocked_timing_setup

# FILL
# Every gap in the rows takes a filler cell of its neighbours' threshold flavour; the taps stay.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# SCAN CHAINS
# Hold repair has put buffers into the chains, which must still be whole.
set scan_chains [llength [lsearch -all -glob [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] {scan_in\[*}]]
set scan_first_chain 0
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stages {*.stage1*}
source scripts/scan_check.tcl

# The database and DEF are written before extraction, which drops the router's patches.
write_stage final
write_def $results/final.def
write_verilog $results/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report [open $results/final_report.txt w]
write_slack_report $report
write_path_reports final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_limits.txt
report_clock_skew > $results/final_skew.txt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner > $results/final_latency_$corner.txt
}

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
