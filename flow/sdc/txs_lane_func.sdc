# ---------------------------------------------------------------------------
# txs_lane_func.sdc: lane partition constraints, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name lane_clk -period 2034.5  [get_ports lane_clk]
create_clock -name core_clk -period 1017.25 [get_ports core_clk]

set_clock_uncertainty -setup 60 [get_clocks lane_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks {lane_clk core_clk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional operation holds shift enable and test mode low, so every clock
# gate follows its enable and every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] txs_lane_interface.tcl]
