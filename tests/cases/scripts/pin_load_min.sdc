source pin_load_common.sdc
# EAST LOAD
set_load -min 2 [get_ports east_*]
