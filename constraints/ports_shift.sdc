set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# CORE PORTS
set core_inputs [get_ports {west_* dec_ready core_rst_n strap_id* test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {east_* dec_data* dec_valid dec_last dec_status dec_idle scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# FABRIC PORTS
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fab_rst_n scan_in[7]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq scan_out[7]}]
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# STRAP
# strap_id is tied at integration. Its paths, also the one straight to HRDATA, are bounded by one shift period
# without clock latency, so that they are not timed as core-to-fabric crossings.
set_max_delay 10000 -ignore_clock_latency -from [get_ports strap_id*]
