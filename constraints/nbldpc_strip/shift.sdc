# The block's shift constraints (constraints/nbldpc_shift.sdc) with the strip's electrical file, whose derates name the
# strip's macro masters.
source constraints/clocks_shift.sdc
source constraints/mode_shift.sdc
source constraints/nbldpc_strip/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/ports_shift.sdc
source constraints/crossings.sdc
