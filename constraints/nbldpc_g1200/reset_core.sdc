set core_outside [at_mean_arrival core_clk]

# ASYNCHRONOUS CORE RESET
# The hold check stays, since the port is clocked for its budget.
set_input_delay {*}$core_outside -max 390 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
# core_rst_n is asynchronous and enters through a two-flop synchronizer, so its paths are bounded to one core period
# of the grade without clock latency in place of a setup check.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
