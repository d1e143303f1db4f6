source constraints/clocks_func.sdc
# The test controls stay free, so that their ports get buffers too.
source constraints/nbldpc_pair_common.sdc
source /opt/signoff/sdc.tcl
source constraints/nbldpc_pair_ports.sdc
