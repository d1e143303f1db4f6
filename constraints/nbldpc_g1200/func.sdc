# FUNCTIONAL MODE OF THE 1.2 GHZ GRADE
# The block's functional constraints with the core clock and every bound taken from it at 833 ps. The port budgets
# keep their picoseconds; only the files that name the core period differ from the block's.
source constraints/nbldpc_g1200/clocks_func.sdc
source constraints/mode_func.sdc
source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/nbldpc_g1200/ports_abutment.sdc
source constraints/ports_north.sdc
source constraints/ports_fabric.sdc
source constraints/ports_control.sdc
source constraints/nbldpc_g1200/reset_core.sdc
source constraints/nbldpc_g1200/crossings.sdc
