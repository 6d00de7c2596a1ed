# Maas-Ymir TXS lane partition: limits from the specification

kind = "block"
kit = "asap7"
cells = 29000                       # ceiling: twice the corrected 14,500 at WQ_DEPTH 6

[limits]
ir_drop_pct = 0.75                  # the lane's share of 2.5% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.01725                 # 983.04 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lane_clk"]
modes = ["func"]
period_ns = 2.0345                  # 491.52 MHz
uncertainty_ns = [0.008, 0.060]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lane_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Outline at RTL freeze: 58% placed utilization of the frozen lane gives
# 5,131 um2 (1:2 tall); the goal admits 5% either way
[[goal]]
figure = "die_area_um2"
min = 4875.0
max = 5390.0
