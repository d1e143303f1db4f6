# PAIR OF THE STRIP
# Two abutted copies of the strip derivative, built from the strip's hand-off views, with the pair's limits and
# constraints. The pair's bench reads ID[15:8] in both copies, so the pair runs the strip's patched copy of it.
include = ["signoff/nbldpc_pair.limits.toml", "signoff/nbldpc_strip_pair_common.toml"]
design = "designs/nbldpc_strip_pair.json"

[vars]
views = "views/nbldpc_strip"
built_views = "build/nbldpc_strip/views"
block = "build/nbldpc_strip/finish"
pair = "build/nbldpc_strip/pair"
func_sdc = "constraints/nbldpc_pair_func.sdc"
shift_sdc = "constraints/nbldpc_pair_shift.sdc"
