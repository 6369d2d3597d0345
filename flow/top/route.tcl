source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS)/7_grt.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# DETAILED ROUTE
# Signals and clocks stay on M2 to M7, under the grid's M8 and M9 straps, as in the partitions. M1 serves only
# to reach pins: a jog on M1 between two access points of one pin overlapped the cell's V0 with a wider shape
# and broke rule V0.M1.AUX.3.
detailed_route -output_drc $::env(RESULTS)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]

# ASAP7's technology LEF has no antenna rules, so this check finds nothing there.
set antennas [check_antennas -report_file $::env(RESULTS)/route_antennas.rpt]

write_db $::env(RESULTS)/8_route.odb

set report [open $::env(RESULTS)/route_summary.txt w]
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
if {$violations > 0} {
  error "route.tcl: the router left $violations violations, listed in $::env(RESULTS)/route_drc.rpt"
}
