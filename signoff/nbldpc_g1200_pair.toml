# PAIR OF THE 1.2 GHZ GRADE
# Two abutted copies of the grade, built from the grade's hand-off views, with the pair's limits unchanged and the
# core clock at 833 ps.
include = ["signoff/nbldpc_pair.limits.toml", "signoff/nbldpc_pair_common.toml"]
design = "designs/nbldpc_g1200_pair.json"

[vars]
views = "views/nbldpc_g1200"
built_views = "build/nbldpc_g1200/views"
block = "build/nbldpc_g1200/finish"
pair = "build/nbldpc_g1200/pair"
func_sdc = "constraints/nbldpc_g1200/pair_func.sdc"
shift_sdc = "constraints/nbldpc_g1200/pair_shift.sdc"
