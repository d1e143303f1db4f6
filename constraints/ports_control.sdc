set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# STRAP
# strap_id is tied at integration and never changes while a clock runs. It is given the core's input budget, and
# every path from it is bounded by one fabric period without clock latency, so that its paths into the register
# block and straight to HRDATA are not timed as core-to-fabric crossings.
set_input_delay {*}$core_outside -max 390 [get_ports strap_id*]
set_input_delay {*}$core_outside -min 0 [get_ports strap_id*]
set_max_delay 2500 -ignore_clock_latency -from [get_ports strap_id*]

# TEST CONTROLS
# The test controls hold still while the clocks run. They are timed as core inputs alone, so that their paths into
# the fabric domain fall under the crossing bound.
set_input_delay {*}$core_outside -max 390 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_en}]

# SCAN CHAINS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 390 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 390 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 1320 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max 1320 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[7]}]
