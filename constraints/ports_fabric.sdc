set fabric_outside [at_mean_arrival fab_clk]

# AHB-LITE SLAVE
# The fabric gets 1250 ps of the cycle, and 70 ps more are kept for the pair's port buffers.
set_input_delay {*}$fabric_outside -max 1320 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric_outside -max 1320 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]

# FABRIC RESET
# HRESETn is released in step with fab_clk, so it is timed like the bus it belongs to.
set_input_delay {*}$fabric_outside -max 1320 [get_ports fab_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fab_rst_n]
