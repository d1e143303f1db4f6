source pin_load_common.sdc
set east_load 8
set_load $east_load [get_ports east_*]
