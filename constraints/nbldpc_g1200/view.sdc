# TIMING VIEWS OF THE 1.2 GHZ GRADE
# The constraints of the block's views with the grade's core clock and the bounds taken from it.
source constraints/nbldpc_g1200/clocks_func.sdc
source constraints/mode_func.sdc

# LOADS AND DERATES
# The ports get no driving cell here, because the timing model would count the clock port's driver into every arc
# and the next level adds its own drivers. The model is written without the derates, which the next level applies
# to the copies' arcs, and they stay here for the clock report beside it.
set_load 10 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memory macros have only a typical view, so their delays carry 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
# Same reason as above, for the late side.
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# PORTS
source /opt/signoff/sdc.tcl
source constraints/nbldpc_g1200/ports_abutment.sdc
source constraints/ports_north.sdc
source constraints/ports_fabric.sdc
source constraints/ports_control.sdc
source constraints/nbldpc_g1200/reset_core.sdc
source constraints/nbldpc_g1200/crossings.sdc
