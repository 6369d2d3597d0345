# Global routing of a placed partition, for its congestion around the memories before the tree is built.
# Reads CONGESTION_LEFS and CONGESTION_DEF, routes with the layers and the track share that the flow's
# global route uses, and writes the router's report and the routing-congestion heat map as CSV
# (CONGESTION_CSV), which scripts/congestion_map.py judges and draws. The heat map is filled only in a
# session with the GUI, so this runs under openroad -gui and exits at its end.
foreach lef $::env(CONGESTION_LEFS) {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(CONGESTION_ADJUSTMENT)
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
exit
