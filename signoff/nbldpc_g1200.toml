# 1.2 GHZ GRADE
# The released block with the core clock at 833 ps, made by a timing ECO on its routed database (flow/nbldpc_g1200).
# The block's limits hold unchanged; the grade's own target is the period.
include = ["signoff/nbldpc.limits.toml", "signoff/nbldpc_common.toml"]
design = "designs/nbldpc_g1200.json"

# The logic is the block's, so the equivalence runs against the block's synthesized netlist.
[files]
synth = "build/nbldpc/synth/nbldpc.v"
def = "build/nbldpc_g1200/finish/final.def"
gds = "build/nbldpc_g1200/finish/final.gds"

# ECO
# The grade starts from the released layout and may only swap, size and add buffers: the logic, the ports and their
# pin shapes, order and outline stay the block's, so the grade drops into the same strip.
[frozen]
start = "build/nbldpc/finish/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nbldpc_g1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbldpc_g1200/shift.sdc"]

# TARGET
[[goal]]
figure = "period_ns"
max = 0.833
