include = ["signoff/nbldpc_pair.limits.toml", "signoff/nbldpc_pair_common.toml"]
design = "designs/nbldpc_pair.json"

[vars]
views = "views"
built_views = "build/nbldpc/views"
block = "build/nbldpc/finish"
pair = "build/nbldpc_pair"
func_sdc = "constraints/nbldpc_pair_func.sdc"
shift_sdc = "constraints/nbldpc_pair_shift.sdc"
