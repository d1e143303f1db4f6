# PAIR OF THE 1.2 GHZ GRADE, FUNCTIONAL MODE
source constraints/nbldpc_g1200/clocks_func.sdc
source constraints/mode_func.sdc
source constraints/nbldpc_pair_common.sdc
source /opt/signoff/sdc.tcl
source constraints/nbldpc_g1200/pair_ports.sdc
