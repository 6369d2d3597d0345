source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS)/4_stitch.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose


# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(RESULTS)/place_timing.rpt

# SUMMARY
set cells 0
set flops 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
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
close $summary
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
