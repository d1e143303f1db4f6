# PAIR OF THE 1.2 GHZ GRADE, FOR ITS FLOW
# The pair's flow constraints with the grade's core clock.
source constraints/nbldpc_g1200/clocks_func.sdc
# The test controls stay free, so that their ports get buffers too.
source constraints/nbldpc_pair_common.sdc
source /opt/signoff/sdc.tcl
source constraints/nbldpc_g1200/pair_ports.sdc
