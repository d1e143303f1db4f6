# SCAN SHIFT OF THE 1.2 GHZ GRADE
# Shift stays at 100 MHz; only the crossing bound follows the grade's core period.
source constraints/clocks_shift.sdc
source constraints/mode_shift.sdc
source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/ports_shift.sdc
source constraints/nbldpc_g1200/crossings.sdc
