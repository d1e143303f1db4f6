source pin_load_common.sdc
# EAST LOAD
set_load 8 [get_ports east_*]
set_load -pin_load 12.0000 [get_ports {east_data[1]}]
