kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# No estimate is given for the half-width intrinsic macro, so each counts as the full-width one, an upper bound.
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_64x64 = 1.0 }

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORTS
[[timing.port]]
name = ["west_*"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["east_*"]
modes = ["func"]
output_ns = [0.0, 0.330]
load_ff = 4.0

[[timing.port]]
name = ["dec*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["ahb*", "irq*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_iteration_cycles"
max = 1152

# OUTLINE
# The die that 54% starting utilization gives for the frozen netlist (cells at scan area and the macros, whose
# fourteen in the strip have the area of the ten).
[[goal]]
figure = "die_area_um2"
max = 26400

# The strip outline: about 4:1, long side east-west.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.8
max = 4.2
