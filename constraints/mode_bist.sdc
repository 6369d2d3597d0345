# BIST runs at speed with the scan controls low. The collar select is a flop, so both sides of each collar stay timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
