# ---------------------------------------------------------------------------
# txs_lane.toml: lane partition sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/txs_lane.limits.toml"
design  = "designs/txs_lane.json"

[files]
synth = "build/txs_lane/1_synth.v"
odb   = "build/txs_lane/6_final.odb"
gds   = "build/txs_lane/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/txs_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/txs_lane_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# South edge, the top's own IQ budgets
[[timing.port]]
name      = ["iq_tdata*", "iq_tuser*", "iq_tvalid", "iq_tlast"]
input_ns  = [0.0, 0.80]

[[timing.port]]
name      = ["iq_tready"]
output_ns = [0.0, 0.90]

# North edge, derived from the top's write stage 1 and write band
[[timing.port]]
name      = ["bw_*", "sec_*", "cfg_busy"]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = ["rel_*", "cfg_wr", "cfg_stream*", "cfg_gain*", "cfg_commit"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = ["scan_in*"]
input_ns  = [0.0, 0.50]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after synthesis, and the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# Synthesis names each flop after the net it drives, which is often the
# highest-level alias (entries for the queue storage, u_write_sync.d for the
# write pointer), so the names below follow the netlist.

[[crossing]]
scheme = "synchroniser"
from   = ["u_bank_port.u_write_sync.d", "read_gray"]
reason = "write queue pointers, Gray coded so that one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_gain_config.request", "u_gain_config.acknowledge"]
reason = "gain commit request and acknowledge toggles"

[[crossing]]
scheme = "synchroniser"
from   = ["lane_online"]
reason = "lane online level, read by the sequencer as sec_online"

[[crossing]]
scheme = "reset"
from   = ["lane_rst_n", "core_rst_n"]
reason = "raw resets, asserted asynchronously into the synchronizers of both domains"

[[crossing]]
scheme = "qualified"
from   = ["entries"]
reason = "queue words, read on core_clk only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["next_gains"]
reason = "inactive gains, held from the commit until the acknowledge returns and loaded on the synchronized request"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["iq_tuser[1]", "iq_tuser[8]", "iq_tuser[9]", "iq_tuser[10]", "iq_tuser[11]", "iq_tuser[12]", "iq_tuser[13]", "iq_tuser[14]", "iq_tuser[15]"]
reason = "the lane reads only the start-of-symbol, stream and tag bits of TUSER"

# ---------------------------------------------------------------------------
# Memories of the top, for the top's testbench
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
