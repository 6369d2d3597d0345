# OPTIONS
array set option {-libs {} -macro_libs {} -dont_use {} -reset rst_n -threads 8}
array set option $argv
foreach key {-top -files -sdc -netlist -reports} {
  if {![info exists option($key)]} {
    error "synth.tcl: $key is missing"
  }
}

# LIBRARIES
# The first file sets the units (ps, fF), so the macros' views come last.
read_liberty $option(-libs)
if {[llength $option(-macro_libs)] > 0} {
  read_liberty $option(-macro_libs)
}
set_dont_use $option(-dont_use)
set_thread_count $option(-threads)

# SOURCES
set list_file [open $option(-files)]
set sources [split [string trim [read $list_file]] "\n"]
close $list_file
read_rtl -top $option(-top) $sources

# REGISTERS
# Registers keep their names and polarity, so the RTL check pairs every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $option(-reset)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(-sdc)

synthesize

# REPORTS
set reports $option(-reports)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $option(-netlist)
