set core_outside [at_mean_arrival core_clk]

# DECODED OUTPUT
# The buffer manager gets 420 ps of the cycle, and 60 ps more are kept for the pair's port buffers.
set_input_delay {*}$core_outside -max 480 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max 480 [get_ports {dec_data* dec_valid dec_last dec_status dec_idle}]
set_output_delay {*}$core_outside -min 0 [get_ports {dec_data* dec_valid dec_last dec_status dec_idle}]
