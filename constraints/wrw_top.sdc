# MODE
# A sign-off mode file sets timing_mode first. The flow reads this file alone, which times the functional
# clock with scan_en and test_mode free, so that shift paths also get hold repair.
if {![info exists timing_mode]} {
  set timing_mode func
}

# CLOCKS
if {$timing_mode eq "shift"} {
  set clk_period 5000
} else {
  set clk_period 952
}
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have typical views only. At this level they are loaded for flat timing through the partitions.
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells -quiet */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells -quiet */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# REFERENCE FOR PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tap_outside [at_mean_arrival tck]

# COMPLETIONS AND READ REQUESTS, WEST EDGE
if {$timing_mode eq "shift"} {
  set dma_budget [expr {0.2 * $clk_period}]
} else {
  set dma_budget 620
}
set dma_inputs [get_ports {cpl_valid cpl_tag* cpl_beat cpl_data* cpl_idle rreq_ready}]
set dma_outputs [get_ports {cpl_ready rreq_valid rreq_data*}]
set_input_delay {*}$outside -max $dma_budget $dma_inputs
set_input_delay {*}$outside -min 0 $dma_inputs
set_output_delay {*}$outside -max $dma_budget $dma_outputs
set_output_delay {*}$outside -min 0 $dma_outputs

# DOORBELLS, NORTH EDGE
if {$timing_mode eq "shift"} {
  set doorbell_budget [expr {0.2 * $clk_period}]
} else {
  set doorbell_budget 380
}
set doorbell_inputs [get_ports {db_valid db_data*}]
set_input_delay {*}$outside -max $doorbell_budget $doorbell_inputs
set_input_delay {*}$outside -min 0 $doorbell_inputs
set_output_delay {*}$outside -max $doorbell_budget [get_ports db_ready]
set_output_delay {*}$outside -min 0 [get_ports db_ready]

# WQE PORT, EAST EDGE
if {$timing_mode eq "shift"} {
  set wqe_budget [expr {0.2 * $clk_period}]
} else {
  set wqe_budget 430
}
set wqe_outputs [get_ports {wqe_valid wqe_data* wqe_qid* wqe_last wqe_cfg}]
set_input_delay {*}$outside -max $wqe_budget [get_ports wqe_ready]
set_input_delay {*}$outside -min 0 [get_ports wqe_ready]
set_output_delay {*}$outside -max $wqe_budget $wqe_outputs
set_output_delay {*}$outside -min 0 $wqe_outputs

# SCAN AND TEST MODE, SOUTH EDGE
set scan_budget [expr {0.2 * $clk_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# TEST ACCESS PORT, SOUTH EDGE
# tdo changes on the falling edge of tck and is sampled on the next rising edge, so its budget counts from that rise.
set tap_budget [expr {0.2 * $tck_period}]
set_input_delay {*}$tap_outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# ASYNCHRONOUS RESETS
# rst_n is asserted asynchronously and reaches only the reset synchronizer. The bound of one functional clk period
# keeps its wire short, and hold does not apply to it.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 952
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP asynchronously. While tms is high the controller stays in Test-Logic-Reset, so a release
# near a tck edge is harmless. The bound keeps the skew across the TAP flops far inside one tck period.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 952
set_false_path -hold -from [get_ports trst_n]

# TCK AND CLK CROSSINGS
# The BIST request and the status handshake pass two-flop synchronizers, and the held status word is read under the
# synchronized request. Each crossing is bounded to one functional clk period, and its hold is meaningless.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 952
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 952
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
