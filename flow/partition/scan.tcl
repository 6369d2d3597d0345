source flow/common/setup.tcl
read_stage 5_pdn

set scan_enable_port scan_en
source scripts/scan_swap.tcl

write_stage 6_scan
