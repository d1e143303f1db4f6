# The block's view constraints (constraints/nbldpc_view.sdc) with the strip's macro masters in the derates.
source constraints/clocks_func.sdc
source constraints/mode_func.sdc

# LOADS AND DERATES
# The ports get no driving cell here, because the timing model would count the clock port's driver into every arc
# and the next level adds its own drivers. The model is written without the derates, which the next level applies
# to the copies' arcs, and they stay here for the clock report beside it.
set_load 10 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memory macros have only a typical view, so their delays carry 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
# Same reason as above, for the late side.
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# PORTS
source /opt/signoff/sdc.tcl
source constraints/ports_abutment.sdc
source constraints/ports_north.sdc
source constraints/ports_fabric.sdc
source constraints/ports_control.sdc
source constraints/reset_core.sdc
source constraints/crossings.sdc
