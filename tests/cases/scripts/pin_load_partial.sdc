# EAST LOAD
set_load 8 [get_ports east_data*]
