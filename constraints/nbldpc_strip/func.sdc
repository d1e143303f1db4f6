# The block's func constraints (constraints/nbldpc_func.sdc) with the strip's electrical file, whose derates name the
# strip's macro masters.
source constraints/clocks_func.sdc
source constraints/mode_func.sdc
source constraints/nbldpc_strip/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/ports_abutment.sdc
source constraints/ports_north.sdc
source constraints/ports_fabric.sdc
source constraints/ports_control.sdc
source constraints/reset_core.sdc
source constraints/crossings.sdc
