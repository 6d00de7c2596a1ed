# ---------------------------------------------------------------------------
# txs_lane_func.sdc: lane constraints that CI must reject
# ---------------------------------------------------------------------------

# Clocks without port budgets leave the ports unconstrained, and the false
# path names a port that does not exist (bw_valid_n for bw_valid).

create_clock -name lane_clk -period 2034.5  [get_ports lane_clk]
create_clock -name core_clk -period 1017.25 [get_ports core_clk]

set_clock_groups -asynchronous -group lane_clk -group core_clk

set_false_path -to [get_ports bw_valid_n]
