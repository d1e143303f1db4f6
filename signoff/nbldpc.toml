include = "signoff/nbldpc.limits.toml"
design = "designs/nbldpc.json"

[files]
synth = "build/nbldpc/synth/nbldpc.v"
def = "build/nbldpc/place/placed.def"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nbldpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbldpc_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and passes a two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["strap_id"]
reason = "the instance strap is tied at integration and never changes while a clock runs"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_link_reset.held", "u_ahb.u_link_reset.request", "u_ahb.u_link_reset.u_request_sync.second_stage",
        "u_link.u_link_reset.held", "u_link.u_link_reset.request", "u_link.u_link_reset.u_request_sync.second_stage"]
reason = "levels of the link-reset handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cross_config_request", "u_ahb.cross_status_ack", "u_link.cross_status_request", "u_link.cross_config_ack"]
gated_by = ["u_link.u_link_reset.held", "u_link.u_link_reset.u_held_sync.second_stage",
            "u_ahb.u_link_reset.held", "u_ahb.u_link_reset.u_held_sync.second_stage"]
reason = "four-phase request and acknowledge levels of the configuration and status transfers; the link-reset hold clears their synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cross_config_data"]
reason = "held configuration, captured by the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_link.cross_status_frames", "u_link.cross_status_not_converged", "u_link.cross_status_busy_drops",
        "u_link.cross_status_stray_words", "u_link.cross_status_restarts", "u_link.cross_status_last_iterations",
        "u_link.cross_status_last_converged", "u_link.cross_status_idle", "u_link.cross_status_events"]
reason = "held status snapshot, captured by the register block only after the synchronized request rises"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register block has zero wait states and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata"]
reason = "only aligned word transfers are defined: byte lanes and sizes are ignored, SEQ and NONSEQ are alike, and data bits above each register's fields are not stored"
