# Functional mode holds the scan controls low, so scan paths are left to the shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
