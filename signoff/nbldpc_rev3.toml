# REVISION 3
# Revision 2 with the near-miss interrupt (IRQ_STATUS[3], IRQ_ENABLE[3], CONFIG[19:16]) and 0x03 in ID[15:8], made by a
# metal-only ECO on revision 2's routed database with its spare cells (flow/nbldpc_rev3). The block's limits and
# targets hold unchanged.
include = ["signoff/nbldpc.limits.toml", "signoff/nbldpc_common.toml"]
design = "designs/nbldpc_rev3.json"

# The layout is the routed database of the revision's finish stage; -D layout=build/nbldpc_rev3/eco/eco judges the
# ECO's netlist before routing, for the logic checks alone.
[vars]
layout = "build/nbldpc_rev3/finish/final"

# The reference of the equivalence is the patched RTL synthesized with the block's script.
[files]
synth = "build/nbldpc_rev3/synth/nbldpc.v"
def = "$layout.def"
gds = "$layout.gds"

# ECO
# Only wires and vias change: every cell of revision 2, fill included, stays in its place with its master, and the
# ports, pin shapes, pin order and outline stay the block's. The change's six registers are spare flops of
# revision 2 whose clock pins were tied low. They now hang on leaves of the fabric clock tree, each on the leaf
# whose buffer stands nearest it, so the clock tree gains exactly those six sinks. V7, M8, V8
# and M9 carry the power grid alone, and no new wire needs them. The new wiring needs every other layer: a spare's
# pins are reached by vias whose lower plate lies on M1, and HWDATA[19:16], unread in revision 2, have their pins on
# M5 and M7, so their new wires come down through V6 to V4.
[frozen]
start = "build/nbldpc_rev2/finish/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_5_0_SDFHx1_0", "spare_5_1_SDFHx1_0", "spare_6_0_SDFHx1_0", "spare_6_1_SDFHx1_0", "spare_7_0_SDFHx1_0",
          "spare_7_1_SDFHx1_0"]
reason = "these spare flops hold the near-miss threshold, enable and status, so their clock pins leave the tie nets for the fabric clock and they become sinks of the tree; their cells and places are revision 2's"

# CROSSINGS
# The near-miss status is judged from the same snapshot fields as IRQ_STATUS[0] and LAST, in the cycle of the
# synchronized status request, so it needs no entry of its own beyond the syndrome weight's.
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
