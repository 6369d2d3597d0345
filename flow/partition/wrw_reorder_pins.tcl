# SPINE EDGE
# Beats, issue records, releases, responses and test ports meet the spine on
# the west edge, centred on the core's height, three M4 tracks apart. Each pair
# of scan ports sits beside the band of its chain.
set west_ports {
  scan_en test_mode
  bist_run bist_done bist_fail bist_idle
  cfgrsp_valid cfgrsp_ready cfgrsp_data
  cpl_valid cpl_tag cpl_beat cpl_data
  clk rst_n
  iss_valid iss_tag iss_qid
  rel_valid rel_qid rel_free
}
set west_count 0
foreach name $west_ports {
  incr west_count [llength [port_bits $name]]
}
set west_span [expr {($west_count - 1) * 0.144}]
set west_first [expr {($die_height - $west_span) / 2}]
place_edge west M4 $west_ports $west_first [expr {$west_first + $west_span}]
place_scan_pairs west M4 [expr {$core_margin + 2.0}] [expr {$die_height - $core_margin - 2.0}]

# WQE PORT
# The output stage drives the top's east pins straight. Data bits run from
# south to north with the controls in the middle, spread over the height of
# the slot memories.
set stack_low $die_height
set stack_high 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set stack_low [expr {min($stack_low, double([$box yMin]) / $dbu)}]
    set stack_high [expr {max($stack_high, double([$box yMax]) / $dbu)}]
  }
}
set data [port_bits wqe_data]
set east_ports [concat [lrange $data 0 127] {wqe_valid wqe_ready wqe_last wqe_cfg wqe_qid} [lrange $data 128 end]]
place_edge east M4 $east_ports [expr {$stack_low + 2.0}] [expr {$stack_high - 2.0}]
