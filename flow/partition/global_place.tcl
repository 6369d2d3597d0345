source flow/common/setup.tcl
source flow/partition/$level.tcl
read_stage 6_scan

# A first placement by wire length alone gives the flops their places for the chains.
global_placement -density $place_density

# SCAN CHAINS
# One chain for each bit of the scan input port.
set scan_chains [llength [lsearch -all -glob [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] {scan_in\[*}]]
set scan_first_chain 0
set scan_in_port scan_in
set scan_out_port scan_out
set scan_stripe 2.7
set sync_first_stages {*.stage1*}
set scan_report $results/scan_chains.txt
source scripts/scan_stitch.tcl

write_stage 7_stitch
