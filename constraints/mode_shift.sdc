# SCAN SHIFT MODE
# The tester holds scan_en high for the whole shift, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high, so it drives the synchronized core reset directly.
set_case_analysis 1 [get_ports test_mode]
