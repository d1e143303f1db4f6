# EAST LOAD
# The next pair's west pins sit right at the east pins.
set_load 4 [get_ports east_*]

set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# WEST INGRESS
set_input_delay {*}$core_outside -max 330 [get_ports west_*]
set_input_delay {*}$core_outside -min 0 [get_ports west_*]

# EAST FORWARDING
# The east outputs hold for 60 ps after the clock, as each copy promises, to cover the next pair's early port
# registers.
set_output_delay {*}$core_outside -max 330 [get_ports east_*]
set_output_delay {*}$core_outside -min -60 [get_ports east_*]

# DECODED OUTPUTS
set_input_delay {*}$core_outside -max 420 [get_ports {dec0_ready dec1_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {dec0_ready dec1_ready}]
set north_outputs [get_ports {dec0_data* dec0_valid dec0_last dec0_status dec0_idle dec1_data* dec1_valid dec1_last dec1_status dec1_idle}]
set_output_delay {*}$core_outside -max 420 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# AHB-LITE SLAVES
set fabric_inputs [get_ports {ahb0_hsel ahb0_haddr* ahb0_htrans* ahb0_hwrite ahb0_hsize* ahb0_hwdata* ahb0_hready
    ahb1_hsel ahb1_haddr* ahb1_htrans* ahb1_hwrite ahb1_hsize* ahb1_hwdata* ahb1_hready}]
set fabric_outputs [get_ports {ahb0_hrdata* ahb0_hreadyout ahb0_hresp irq0 ahb1_hrdata* ahb1_hreadyout ahb1_hresp irq1}]
set_input_delay {*}$fabric_outside -max 1250 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 1250 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# FABRIC RESET
# HRESETn is released in step with fab_clk, so it is timed like the bus it belongs to.
set_input_delay {*}$fabric_outside -max 1250 [get_ports fab_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fab_rst_n]

# ASYNCHRONOUS CORE RESET
# The hold check stays, since the port is clocked for its budget.
set_input_delay {*}$core_outside -max 330 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
# core_rst_n is asynchronous and enters each copy through a two-flop synchronizer, so its paths are bounded to one
# core period of the grade without clock latency in place of a setup check.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]

# TEST CONTROLS AND SCAN CHAINS
# Chains 7 and 15 are the copies' fabric chains, the others run on the core clock.
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 330 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 330 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 1250 [get_ports {scan_in[7] scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[7] scan_in[15]}]
set_output_delay {*}$fabric_outside -max 1250 [get_ports {scan_out[7] scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[7] scan_out[15]}]
