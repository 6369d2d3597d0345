source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $::env(RESULTS)/8_route.odb
read_clocked_timing_setup

# FILL
# Every gap in the rows takes a filler cell of its neighbours' flavour; the taps stay.
filler_placement $filler_cells
global_connect
check_placement -verbose

# SCAN CHAINS
# Hold repair has put buffers into the top's chains, which must still be whole.
source [file join [file dirname [info script]] scan_ports.tcl]
set scan_chains $top_chains
set scan_first_chain $top_first_chain
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stages {*.stage1*}
source scripts/scan_check.tcl

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

# TIMING ON EXTRACTED WIRES
# One set of extraction rules serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
read_spef $::env(RESULTS)/final.spef
write_stage_report final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS)/final_limits.rpt
