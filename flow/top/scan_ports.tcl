# Chains are numbered lanes first, then the reorder, then the top's own, and their counts follow
# from the width of each level's scan_in port.
proc scan_port_width {master} {
  set width 0
  foreach mterm [$master getMTerms] {
    if {[string match {scan_in\[*\]} [$mterm getName]]} {
      incr width
    }
  }
  return $width
}

set block [ord::get_db_block]
set lane_chains [scan_port_width [[$block findInst [lindex $lane_instances 0]] getMaster]]
set reorder_chains [scan_port_width [[$block findInst $reorder_instance] getMaster]]
set all_chains [llength [get_ports scan_in*]]
set reorder_first_chain [expr {[llength $lane_instances] * $lane_chains}]
set top_first_chain [expr {$reorder_first_chain + $reorder_chains}]
set top_chains [expr {$all_chains - $top_first_chain}]
if {$top_chains < 1} {
  error "scan_ports.tcl: $all_chains scan ports leave no chain for the top"
}
