# SHARED PART OF THE STRIP'S PAIR CONFIGURATION
# The pair's configuration with the strip's memories and the strip pair's own bump feeds.

[files]
synth = "$pair/floorplan/nbldpc_pair.v"
def = "$pair/route/routed.def"
gds = "$pair/final/nbldpc_pair.gds"

# POWER
# The chip feeds the pair from the block's array of 16 um bumps at a 25 um pitch, VDD and VSS in a checkerboard. The
# feed points lie on the pair's M9 straps under each bump, which continue those of the copies, four to a strap, and
# are written by scripts/bump_sources.py from the strip pair's final layout (make strip-pair-sources).
[power]
sources.VDD = [
    # none yet
]
sources.VSS = [
    # none yet
]

# MACROS
# The hardened block, by the committed hand-off views, which make views writes from its final database and sign-off
# parasitics.
[[macro]]
name = "nbldpc"
lef = "$views/nbldpc.lef"
gds = "$block/final.gds"
lib = { slow = "$views/nbldpc_ss.lib", typical = "$views/nbldpc_tt.lib", fast = "$views/nbldpc_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["strip/tb/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "$views/nbldpc.lef"
built = "$built_views/nbldpc.lef"

[[rebuilt]]
committed = "$views/nbldpc_*.lib"
built = "$built_views/nbldpc_*.lib"

# MODES
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]

# CROSSINGS
# The synchronizers sit inside the hardened copies, where the block's own sign-off checks them as a reset crossing.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_west.core_rst_n", "u_east.core_rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and enters each copy through that copy's two-flop synchronizer"

# FUNCTION
# The pair's bench drives both copies through their ports, so the logic behind the ports is measured here: the
# forwarding register, the input and output stages, the register block and the link between the clock domains. The
# decoding core of each copy is covered by the block's own bench in the block's sign-off, which one short run of two
# frames cannot repeat. The wrappers of the clock gates and memories hold no line or branch to exclude.
[[coverage.exclude]]
module = "nbldpc_input_sort"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc_lane_message"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc_lane_select"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc_lane"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc_check_update"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc_sequencer"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc_router"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc_decision_buffer"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc"
reason = "covered by the block's own bench in the block's sign-off"

[[mutants.keep]]
module = "nbldpc"
reason = "each copy's logic is mutated against the block's own bench in the block's sign-off; the pair's mutants lie on its own connections"
