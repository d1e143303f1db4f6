# PAIR OF REVISION 2
# Two abutted copies of the revision, built from the revision's hand-off views, with the pair's limits and
# constraints unchanged. The pair's bench reads ID[15:8] in both copies, so the pair runs the revision's patched
# copy of it.
include = ["signoff/nbldpc_pair.limits.toml", "signoff/nbldpc_pair_common.toml"]
design = "designs/nbldpc_rev2_pair.json"

[vars]
views = "views/nbldpc_rev2"
built_views = "build/nbldpc_rev2/views"
block = "build/nbldpc_rev2/finish"
pair = "build/nbldpc_rev2/pair"
func_sdc = "constraints/nbldpc_pair_func.sdc"
shift_sdc = "constraints/nbldpc_pair_shift.sdc"
