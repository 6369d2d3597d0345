source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS)/4_stitch.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density

# The port fences have placed their cells and are dropped now. Repair would put its new buffers
# into the fence of their driver and drag long wires back to the pins.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# Setup is timed and repaired in functional mode. The scan controls change only in shift mode at
# 5 ns, so the functional period that the flow's constraints give them does not bind.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set unrepaired_worst [expr {[sta::worst_slack_cmd max] * 1e9}]
set unrepaired_total [expr {[sta::total_negative_slack_cmd max] * 1e9}]
report_checks -path_delay max -group_path_count 50 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(RESULTS)/place_timing_unrepaired.rpt
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 50 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(RESULTS)/place_timing.rpt

# SUMMARY
set cells 0
set flops 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
  if {[$master isSequential]} {
    incr flops
  }
}
set summary [open $::env(RESULTS)/place_summary.txt w]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary [format "cell_area_um2 %.1f" $area]
# The timer gives seconds.
set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
puts $summary [format "worst_slack_ns %.3f" $worst]
puts $summary [format "wns_ns %.3f" [expr {min(0, $worst)}]]
puts $summary [format "tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "unrepaired_worst_slack_ns %.3f" $unrepaired_worst]
puts $summary [format "unrepaired_tns_ns %.3f" $unrepaired_total]
close $summary
unset_case_analysis [get_ports {scan_en test_mode}]
puts [read [open $::env(RESULTS)/place_summary.txt]]

write_db $::env(RESULTS)/5_place.odb
write_def $::env(RESULTS)/placed.def

# SCAN CHAINS
# Checked last, so that a failing chain still leaves the placed design to look at.
source [file join [file dirname [info script]] scan_ports.tcl]
set scan_chains $top_chains
set scan_first_chain $top_first_chain
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stages {*.stage1*}
source scripts/scan_check.tcl
