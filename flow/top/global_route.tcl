source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $::env(RESULTS)/6_cts.odb
read_clocked_timing_setup

# GLOBAL ROUTE
# A quarter of each layer's tracks is held back for the detailed router. The route stops with an
# error where it cannot end without overflow.
set_global_routing_layer_adjustment M2-M7 $routing_adjustment
global_route -congestion_report_file $::env(RESULTS)/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_report grt_unrepaired

# REPAIR ON GLOBAL ROUTES
# Hold comes first and keeps slack in hand. The top times a partition's outputs by its views, while the
# budgets let them change right at the partition's mean arrival, so the top's side of the BIST fail flags
# met the budgets only with that slack. Setup repair then takes back what setup needs, and a last pass pads
# only the ends that miss.
global_route -start_incremental
repair_design
set_dont_touch [wqe_output_nets]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
unset_dont_touch [wqe_output_nets]

# PORT BUFFERS
# Setup repair may take an input's own buffer out and hang cells on the port's net, as it did on trst_n, so
# such an input gets a buffer back.
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk tck}} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] is_buffer]} {
    continue
  }
  set label [regsub -all {[][]} $name _]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name input_again_$label \
    -net_name input_again_$label
  puts "global_route.tcl: input $name gets its buffer back"
}
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
write_stage_report grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS)/grt_limits.rpt

write_db $::env(RESULTS)/7_grt.odb
