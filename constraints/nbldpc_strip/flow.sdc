# The block's flow constraints (constraints/nbldpc_flow.sdc) with the strip's electrical file, whose derates name the
# strip's macro masters.
source constraints/clocks_func.sdc
# Test mode only selects the tester's reset, whose paths sign-off times at the shift period. It is held off here so
# that the synchronized reset is built for the functional clock. scan_en stays free, so that the flow also repairs
# the shift paths.
set_case_analysis 0 [get_ports test_mode]
source constraints/nbldpc_strip/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/ports_abutment.sdc
# The shift mode loads the east outputs with the general 10 fF, so their drivers are sized for that load.
set_load 10 [get_ports east_*]
source constraints/ports_north.sdc
source constraints/ports_fabric.sdc
source constraints/ports_control.sdc
source constraints/reset_core.sdc
source constraints/crossings.sdc
