# FUNCTIONAL MODE
# Scan shift is off in functional mode, so the scan and clock-gate test enables are held low.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode, so the core reset goes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
