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
# Port budgets
# ---------------------------------------------------------------------------

# Scan ports, tester side of each lane's own scan budget
[[timing.port]]
name      = ["scan_in*"]
input_ns  = [0.0, 0.10]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 0.10]

# Shift mode keeps the functional budgets
[[timing.port]]
name      = ["lane*_iq_tdata*", "lane*_iq_tuser*", "lane*_iq_tvalid", "lane*_iq_tlast"]
modes     = ["shift"]
input_ns  = [0.0, 0.80]

[[timing.port]]
name      = ["lane*_iq_tready"]
modes     = ["shift"]
output_ns = [0.0, 0.90]

[[timing.port]]
name      = ["egr_tdata*", "egr_tkeep*", "egr_tvalid", "egr_tlast"]
modes     = ["shift"]
output_ns = [0.0, 1.55]

[[timing.port]]
name      = ["egr_tready"]
modes     = ["shift"]
input_ns  = [0.0, 1.55]

[[timing.port]]
name      = ["cfg_in_*", "cfg_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 1.40]
output_ns = [0.0, 1.40]

[[timing.port]]
name      = ["sym_strobe", "sym_num*"]
modes     = ["shift"]
input_ns  = [0.0, 0.50]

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
lib  = { slow = "build/txs_lane/txs_lane_ss.lib", typical = "build/txs_lane/txs_lane_tt.lib", fast = "build/txs_lane/txs_lane_ff.lib" }

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# Synthesis names each flop after the net it drives, which is often the
# highest-level alias (sched_wr_addr for the request address register of
# the decoder), so the names below follow the netlist.
[[crossing]]
scheme = "synchroniser"
from   = ["u_egress.u_reader.u_write_pointer_sync.gray", "u_egress.u_length_queue.u_write_pointer_sync.gray", "u_egress.read_gray"]
reason = "egress FIFO and frame-length queue pointers, Gray coded"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.request_toggle", "u_config.acknowledge_toggle"]
reason = "configuration request and acknowledge toggles"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lane*_rst_n"]
to     = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
reason = "raw resets into the hardened lanes, whose own reset synchronizers are checked at the lane level"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "eth_rst_n"]
reason = "raw resets, asserted asynchronously into their own and the paired reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_config.flush_busy", "u_egress.flush_busy"]
reason = "the eth side holds the core side of the egress FIFO and the configuration handshake in reset until its flush ends"

[[crossing]]
scheme = "qualified"
from   = ["u_egress.u_length_queue.entries"]
reason = "frame lengths, read on eth_clk only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["sched_wr_addr", "sched_wr_data", "u_config.request_address", "u_config.u_decoder.request_kind", "u_config.u_registers.u_commit_check.write_enable"]
reason = "configuration request, held from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_config.response_data", "u_config.response_status"]
reason = "configuration response, held from the acknowledge toggle until the next request"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_in_tkeep"]
reason = "configuration beats always carry eight bytes, so TKEEP is not read"

[[allow]]
what   = "constant_output"
names  = ["cfg_out_tkeep"]
reason = "every response beat carries eight bytes, so TKEEP is all ones"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after synthesis, and the RTL ties scan_out low"
