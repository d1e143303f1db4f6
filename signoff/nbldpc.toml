include = ["signoff/nbldpc.limits.toml", "signoff/nbldpc_common.toml"]
design = "designs/nbldpc.json"

[files]
synth = "build/nbldpc/synth/nbldpc.v"
def = "build/nbldpc/finish/final.def"
gds = "build/nbldpc/finish/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nbldpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbldpc_shift.sdc"]
