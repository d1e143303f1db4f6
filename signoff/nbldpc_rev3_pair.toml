# PAIR OF REVISION 3
# Two abutted copies of the revision, built from the revision's hand-off views, with the pair's limits and
# constraints unchanged. The pair's bench reads ID[15:8] in both copies, so the pair runs the revision's patched
# copy of it.
include = ["signoff/nbldpc_pair.limits.toml", "signoff/nbldpc_pair_common.toml"]
design = "designs/nbldpc_rev3_pair.json"

[vars]
views = "views/nbldpc_rev3"
built_views = "build/nbldpc_rev3/views"
block = "build/nbldpc_rev3/finish"
pair = "build/nbldpc_rev3/pair"
func_sdc = "constraints/nbldpc_pair_func.sdc"
shift_sdc = "constraints/nbldpc_pair_shift.sdc"
