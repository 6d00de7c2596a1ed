# ---------------------------------------------------------------------------
# txs.toml: top level sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/txs.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/txs/1_synth.v"
odb   = "build/txs/6_final.odb"
gds   = "build/txs/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/txs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/txs_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The hardened lane, placed eight times
[[macro]]
name = "txs_lane"
lef  = "build/txs_lane/txs_lane.lef"
gds  = "build/txs_lane/6_final.gds"
lib  = { slow = "build/txs_lane/txs_lane_ss.lib", fast = "build/txs_lane/txs_lane_ff.lib" }

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after synthesis, and the RTL ties scan_out low"
