# ---------------------------------------------------------------------------
# txs_lane_shift.sdc: lane partition constraints, scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name lane_clk -period 10000 [get_ports lane_clk]
create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 60 [get_clocks lane_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks {lane_clk core_clk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift holds scan enable and test mode high. Every clock gate is then open
# and every scan flop takes SI, so the chains are timed as a shift register.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] txs_lane_interface.tcl]
