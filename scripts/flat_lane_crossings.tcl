# ---------------------------------------------------------------------------
# flat_lane_crossings.tcl: lane crossings for flat timing
# ---------------------------------------------------------------------------

# Linked flat, each lane's lane clock to core clock crossings meet the top's
# clocks. They take the bound and hold exemption of the lane's own
# constraints (one core period, without clock latency). The top has no path
# between a lane clock and core_clk outside the lanes, so these match only
# the lanes' own crossings.
foreach index {0 1 2 3 4 5 6 7} {
  set lane_clock [get_clocks lane${index}_clk]

  # Lane to core
  set_max_delay 1017 -ignore_clock_latency -from $lane_clock -to [get_clocks core_clk]
  # Core to lane
  set_max_delay 1017 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clock
  # Hold has no meaning between asynchronous clocks
  set_false_path -hold -from $lane_clock -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to $lane_clock
}
