set timing_mode shift

# Scan shift holds scan_en high and opens every clock gate through test_mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
