source flow/common/setup.tcl
read_stage 10_groute
read_clocked_timing_setup

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# ASAP7's technology LEF has no antenna rules, so this check finds nothing
# there; it stays for a kit that has them.
set antennas [check_antennas -report_file $results/route_antennas.rpt]

write_stage 11_route

set report [open $results/route_report.txt w]
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
if {$violations > 0} {
  error "route.tcl: the router left $violations violations, listed in $results/route_drc.rpt"
}
