# INTERFACE EDGE
# All ports face the spine on the south edge, in the order of the spine's units
# from west to east. Lanes below the spine are mirrored (MX), which keeps this
# order in x. Each pair of scan ports sits beside the band of its chain.
set south_ports {
  dbl_valid dbl_ready dbl_qidx dbl_addr dbl_count
  req_valid req_ready req_addr req_qidx req_ridx
  hdr_valid hdr_ridx hdr_next
  clk rst_n
  rel_valid rel_qidx
  cfg_quantum
  bist_run bist_done bist_fail bist_cleared
  scan_en test_mode
}
place_edge south M5 $south_ports 5.0 [expr {$die_width - 5.0}]
place_scan_pairs south M5 [expr {$core_margin + 2.0}] [expr {$die_width - $core_margin - 2.0}]
