# ---------------------------------------------------------------------------
# txs_shift.sdc: top level constraints, scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set lane_clocks {}
for {set n 0} {$n < 8} {incr n} {
  create_clock -name lane${n}_clk -period 10000 [get_ports lane${n}_clk]
  lappend lane_clocks lane${n}_clk
}
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name eth_clk  -period 10000 [get_ports eth_clk]

set_clock_uncertainty -setup 60 [get_clocks $lane_clocks]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 90 [get_clocks eth_clk]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift holds scan enable and test mode high. Every clock gate is then open
# and every scan flop takes SI, so the chains are timed as a shift register.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] txs_interface.tcl]
