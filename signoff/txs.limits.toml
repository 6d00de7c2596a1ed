# Maas-Ymir TXS top: limits from the specification

kind = "block"
kit = "asap7"
cells = 34000                       # ceiling: twice the top's own planned 17,000

[limits]
ir_drop_pct = 1.75                  # the top's share of 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 10.0
fakeram7_128x64 = 3.0
fakeregfile_64x64 = 2.0

# Functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.01725                 # 983.04 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "lane4_clk", "lane5_clk", "lane6_clk", "lane7_clk"]
modes = ["func"]
period_ns = 2.0345                  # 491.52 MHz
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["eth_clk"]
modes = ["func"]
period_ns = 3.1030                  # 322.265625 MHz
uncertainty_ns = [0.008, 0.090]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "lane4_clk", "lane5_clk", "lane6_clk", "lane7_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["eth_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.090]

# South: lane IQ inputs, each on its own lane clock
[[timing.port]]
name = ["lane*_iq_tdata*", "lane*_iq_tuser*", "lane*_iq_tvalid", "lane*_iq_tlast"]
modes = ["func"]
input_ns = [0.0, 0.80]

[[timing.port]]
name = ["lane*_iq_tready"]
modes = ["func"]
output_ns = [0.0, 0.90]

# North: egress to the MAC on eth
[[timing.port]]
name = ["egr_tdata*", "egr_tkeep*", "egr_tvalid", "egr_tlast"]
modes = ["func"]
output_ns = [0.0, 1.55]

[[timing.port]]
name = ["egr_tready"]
modes = ["func"]
input_ns = [0.0, 1.55]

# West: configuration streams on eth
[[timing.port]]
name = ["cfg_in_*", "cfg_out_*"]
modes = ["func"]
input_ns = [0.0, 1.40]
output_ns = [0.0, 1.40]

# West: symbol strobe and number on core
[[timing.port]]
name = ["sym_strobe", "sym_num*"]
modes = ["func"]
input_ns = [0.0, 0.50]

# Every port: on-chip driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput from the sustained workload
[[goal]]
figure = "bench_egress_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_ingest_stall_cycles"
max = 0.0
