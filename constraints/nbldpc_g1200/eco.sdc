# REPAIR CONSTRAINTS OF THE 1.2 GHZ GRADE
# The repair sees the functional constraints with test mode held off, and scan_en free, so that it also repairs
# the shift paths, as the block's flow does.
source constraints/nbldpc_g1200/clocks_func.sdc
# Test mode only selects the tester's reset, whose paths sign-off times at the shift period.
set_case_analysis 0 [get_ports test_mode]
source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/nbldpc_g1200/ports_abutment.sdc
# The shift mode loads the east outputs with the general 10 fF, so their drivers are sized for that load.
set_load 10 [get_ports east_*]
source constraints/ports_north.sdc
source constraints/ports_fabric.sdc
source constraints/ports_control.sdc
source constraints/nbldpc_g1200/reset_core.sdc
source constraints/nbldpc_g1200/crossings.sdc
