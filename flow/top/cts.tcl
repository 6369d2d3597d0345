source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $::env(RESULTS)/5_place.odb
read_timing_setup

# CLOCK TREE
# The partitions' clock pins are sinks like the flops, with the latency inside each block taken from the
# max_clock_tree_path arcs of its view, so a block is clocked early by that much.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# PARTITION CLOCK DELAY
# The tree aims each partition's clock pin by the clock tree path of its view, which need not be the
# mean latency inside the partition. Where the partition's registers would come early, a buffer in front
# of its clock pin takes it back. Repair would remove a buffer placed by hand, so it is kept by dont_touch.
foreach instance [concat $lane_instances $reorder_instance] {
  set master [[[ord::get_db_block] findInst $instance] getMaster]
  set cell [dict get $partition_clock_delay [$master getName]]
  if {$cell eq ""} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $instance/clk] \
    -buffer_name ${instance}_clock_delay -net_name ${instance}_clock_delay]
  set_dont_touch $buffer
}
read_clocked_timing_setup
estimate_parasitics -placement
write_stage_report cts_built

# SETUP REPAIR
# In functional mode, as at placement, since the scan controls move only in shift.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en test_mode}]

# HOLD REPAIR
# Shift paths are repaired too, because the scan controls are free here. Only ends that miss the margin are
# padded, as in the partitions, and the WQE outputs are kept out.
estimate_parasitics -placement
set_dont_touch [wqe_output_nets]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
unset_dont_touch [wqe_output_nets]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_report cts

write_db $::env(RESULTS)/6_cts.odb
