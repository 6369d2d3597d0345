source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $::env(RESULTS)/5_place.odb
read_timing_setup

# CLOCK TREE
# The partitions' clock pins are sinks like the flops, with the latency inside each block taken from the
# max_clock_tree_path arcs of its view, so a block is clocked early by that much.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
read_clocked_timing_setup
estimate_parasitics -placement
write_stage_report cts_built

# SETUP REPAIR
# In functional mode, as at placement, since the scan controls move only in shift.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
unset_case_analysis [get_ports {scan_en test_mode}]

# HOLD REPAIR
# Shift paths are repaired too, because the scan controls are free here.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_report cts

write_db $::env(RESULTS)/6_cts.odb
