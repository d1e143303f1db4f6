source pin_load_absent.sdc
set_load 8 [get_ports east_*]
