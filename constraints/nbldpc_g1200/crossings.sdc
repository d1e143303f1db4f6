# CLOCK DOMAIN CROSSINGS
# The clocks are asynchronous. Every crossing is a two-flop synchronizer or held data that is read at least two
# destination cycles after its toggle, so each path is bounded to one core period of the grade without clock
# latency, which keeps the data ahead of its toggle.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Same bound and reason, from the fabric to the core.
set_max_delay 833 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks, so it is dropped on the crossings alone.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Same reason, from the fabric to the core.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
