# MODE
# A sign-off mode file sets timing_mode first. The flow reads this file alone, with scan_en and test_mode free.
if {![info exists timing_mode]} {
  set timing_mode func
}

# CLOCK
if {$timing_mode eq "shift"} {
  set clk_period 5000
} else {
  set clk_period 952
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have typical views only, so they take 10% each way at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# REFERENCE FOR PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WQE PORT
# These ports run straight to the top's pins on the east edge. They take the top's own budget and 90 ps more for
# the top's port buffer, the wire across the channel and the offset of the top's reference register. A chip
# input may change before the mean arrival and a chip output must hold past it, so the minimum delays are negative.
if {$timing_mode eq "shift"} {
  set wqe_budget [expr {0.2 * $clk_period + 90}]
} else {
  set wqe_budget 520
}
set wqe_inputs [get_ports wqe_ready]
set wqe_outputs [get_ports {wqe_valid wqe_data* wqe_qid* wqe_last wqe_cfg}]
set_input_delay {*}$outside -max $wqe_budget $wqe_inputs
set_input_delay {*}$outside -min -15 $wqe_inputs
set_output_delay {*}$outside -max $wqe_budget $wqe_outputs
set_output_delay {*}$outside -min -10 $wqe_outputs

# SCAN PORTS
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max [expr {0.7 * $clk_period}] $scan_inputs
set_input_delay {*}$outside -min -5 $scan_inputs
set_output_delay {*}$outside -max [expr {0.72 * $clk_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# PARTITION PORTS
# Each other crossing runs flop to flop through the top, which keeps 70% of the period outside the port.
# rst_n is the top's synchronized reset and is timed like the other inputs.
set partition_budget [expr {0.7 * $clk_period}]
set partition_inputs [delete_from_list [all_inputs -no_clocks] [concat $wqe_inputs $scan_inputs]]
set partition_outputs [delete_from_list [all_outputs] [concat $wqe_outputs $scan_outputs]]
set_input_delay {*}$outside -max $partition_budget $partition_inputs
set_input_delay {*}$outside -min 0 $partition_inputs
set_output_delay {*}$outside -max $partition_budget $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs
