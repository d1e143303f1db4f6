# REVISION 2
# Release 1.0's block with the last frame's syndrome weight in LAST[24:16] and 0x02 in ID[15:8], made by a
# functional ECO on its routed database (flow/nbldpc_rev2). The block's limits and targets hold unchanged.
include = ["signoff/nbldpc.limits.toml", "signoff/nbldpc_common.toml"]
design = "designs/nbldpc_rev2.json"

# The reference of the equivalence is the patched RTL synthesized with the block's script.
[files]
synth = "build/nbldpc_rev2/synth/nbldpc.v"
def = "build/nbldpc_rev2/finish/final.def"
gds = "build/nbldpc_rev2/finish/final.gds"

# ECO
# The revision starts from the released layout: ports, pin shapes, pin order and outline stay the block's, so it
# drops into the same strip, and no start cell moves or goes. The clock tree keeps its cells, places and sinks but
# for the 27 new registers, which join leaves of the tree beside the registers whose logic they repeat, and the
# 44 spare flops, which the check counts as registers added although their clock pins are tied low.
[frozen]
start = "build/nbldpc/finish/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_link.weight*", "u_link.cross_status_last_weight*", "u_ahb.last_weight*", "spare_*"]
reason = "the new registers of the syndrome weight are clock sinks that the released tree did not have, and the spare flops are registers on no clock"

# CROSSINGS
[[crossing]]
scheme = "qualified"
from = ["u_link.cross_status_last_weight"]
reason = "the syndrome weight is held data of the status snapshot, captured by the register block only after the synchronized request rises, like the snapshot's other fields"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nbldpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbldpc_shift.sdc"]
