source constraints/clocks_shift.sdc
source constraints/mode_shift.sdc
source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/ports_shift.sdc
source constraints/crossings.sdc
