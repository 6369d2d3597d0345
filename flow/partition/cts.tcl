source flow/common/setup.tcl
source flow/partition/$level.tcl
read_stage 8_place
read_timing_setup

# CLOCK TREE
# Skew stays well inside the 30 ps within which the port registers must lie of
# the mean arrival. Sign-off limits clock slew to 60 ps at the typical corner.
# The tree runs through the clock gates, and each memory's gate drives its
# clock pin alone, so the memories need no branch of their own.
set clock_max_skew 20
set clock_max_slew 60
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew

detailed_placement

# TIMING WITH THE TREE
read_clocked_timing_setup
estimate_parasitics -placement
report_clock_skew > $results/cts_skew_built.txt

# SETUP REPAIR
# Functional mode, as at placement: the scan controls are held low.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en test_mode}]

# HOLD REPAIR
# Both corners, with the scan controls free, so that shift paths are repaired
# too. Only ends that miss the margin are padded: with slack kept in hand at
# every end it touched, repair put up to four buffers on inputs that met hold
# by 49 ps once routed, and those inputs then missed setup.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

write_stage 9_cts

# REPORTS
estimate_parasitics -placement
report_clock_skew > $results/cts_skew.txt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner > $results/cts_latency_$corner.txt
}
write_path_reports cts
set report [open $results/cts_report.txt w]
puts $report [format "clock_buffers %d" [llength [get_cells -quiet clkbuf_*]]]
puts $report [format "hold_buffers %d" [llength [get_cells -quiet hold*]]]
write_slack_report $report
close $report
