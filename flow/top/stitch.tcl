source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS)/3_pdn.odb

# A first placement by wire length gives the flops their places for the chains.
global_placement -density $placement_density

# SCAN CHAINS
# The top's own flops form the last chains; the partitions' chains pass straight to their pins.
source [file join [file dirname [info script]] scan_ports.tcl]
set scan_chains $top_chains
set scan_first_chain $top_first_chain
set scan_in_port scan_in
set scan_out_port scan_out
set scan_edge south
set scan_stripe 5.4
set sync_first_stages {*.stage1*}
set scan_report $::env(RESULTS)/scan_chains.txt
source scripts/scan_stitch.tcl

write_db $::env(RESULTS)/4_stitch.odb
