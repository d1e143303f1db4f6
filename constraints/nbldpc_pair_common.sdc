# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
# The copies' timing views are written without derates, so the pair's derates also cover their arcs.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TIED OUTPUTS OF THE COPIES
# Each copy's register block has no wait states and always answers OKAY, so it ties HREADYOUT high and HRESP low.
# Its timing view has no arc for a tied pin, so the constants are restated here.
set_case_analysis 1 [get_pins {u_west/ahb_hreadyout u_east/ahb_hreadyout}]
# Same reason as above, for the response.
set_case_analysis 0 [get_pins {u_west/ahb_hresp u_east/ahb_hresp}]
