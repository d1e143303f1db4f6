source pin_load_common.sdc
# EAST LOAD
set_load 4 [get_ports {east_data[0] east_valid}]
