# STRIP DERIVATIVE
# Revision 3's function with ID[15:8] at 0x04, each intrinsic memory two 256x64 macros, laid out from its RTL as a
# strip of about 4:1 (flow/nbldpc_strip). Its limits are the block's with the half-width macro in the drop analysis
# and the outline's aspect ratio as a goal.
include = ["signoff/nbldpc_strip.limits.toml", "signoff/nbldpc_strip_common.toml"]
design = "designs/nbldpc_strip.json"

[vars]
layout = "build/nbldpc_strip/finish/final"

[files]
synth = "build/nbldpc_strip/synth/nbldpc.v"
def = "$layout.def"
gds = "$layout.gds"

# CROSSINGS
# The syndrome weight and the near-miss status come from the same snapshot as the other status fields.
[[crossing]]
scheme = "qualified"
from = ["u_link.cross_status_last_weight"]
reason = "the syndrome weight is held data of the status snapshot, captured by the register block only after the synchronized request rises, like the snapshot's other fields"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nbldpc_strip/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbldpc_strip/shift.sdc"]
