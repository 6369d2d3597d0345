source flow/common/setup.tcl
source flow/partition/$level.tcl
read_stage 9_cts
read_clocked_timing_setup

# GLOBAL ROUTE
# A quarter of each layer's tracks is held back for the detailed router. The
# route stops with an error where it cannot end without overflow.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $results/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

set report [open $results/groute_report.txt w]
puts $report "before_repair"
write_slack_report $report
write_path_reports groute_unrepaired

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
global_route -end_incremental

write_stage 10_groute

# REPORTS
estimate_parasitics -global_routing
puts $report "after_repair"
write_slack_report $report
close $report
write_path_reports groute
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/groute_limits.txt
