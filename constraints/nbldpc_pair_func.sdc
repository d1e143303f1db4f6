source constraints/clocks_func.sdc
source constraints/mode_func.sdc
source constraints/nbldpc_pair_common.sdc
source /opt/signoff/sdc.tcl
source constraints/nbldpc_pair_ports.sdc
