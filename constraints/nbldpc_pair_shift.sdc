source constraints/clocks_shift.sdc
source constraints/mode_shift.sdc
source constraints/nbldpc_pair_common.sdc
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# CORE PORTS
set core_inputs [get_ports {west_* dec0_ready dec1_ready core_rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2]
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14]}]
set core_outputs [get_ports {east_* dec0_data* dec0_valid dec0_last dec0_status dec0_idle dec1_data* dec1_valid dec1_last
    dec1_status dec1_idle scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[8]
    scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# FABRIC PORTS
set fabric_inputs [get_ports {ahb0_hsel ahb0_haddr* ahb0_htrans* ahb0_hwrite ahb0_hsize* ahb0_hwdata* ahb0_hready
    ahb1_hsel ahb1_haddr* ahb1_htrans* ahb1_hwrite ahb1_hsize* ahb1_hwdata* ahb1_hready fab_rst_n scan_in[7] scan_in[15]}]
set fabric_outputs [get_ports {ahb0_hrdata* ahb0_hreadyout ahb0_hresp irq0 ahb1_hrdata* ahb1_hreadyout ahb1_hresp irq1
    scan_out[7] scan_out[15]}]
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
