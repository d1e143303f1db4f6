# EAST LOAD
# The next copy's west pins sit right at the east pins, so the east outputs see 4 fF in place of 10 fF. The load
# must stay at least the largest west pin capacitance of the slow view, which make check-pin-load holds.
set_load 4 [get_ports east_*]

set core_outside [at_mean_arrival core_clk]

# WEST INGRESS
# The port budgets keep their picoseconds at 833 ps: the west inputs leave 413 ps of the 803 ps cycle inside, and the
# east outputs reach their pins within 330 ps of the mean clock arrival. Two abutted copies then keep 60 ps for the
# pair's port buffers and their clock mismatch.
set_input_delay {*}$core_outside -max 390 [get_ports west_*]
set_input_delay {*}$core_outside -min 0 [get_ports west_*]

# EAST FORWARDING
# The east outputs must hold for 60 ps after the mean arrival, to cover the next copy's early port registers.
set_output_delay {*}$core_outside -max 473 [get_ports east_*]
set_output_delay {*}$core_outside -min -60 [get_ports east_*]
