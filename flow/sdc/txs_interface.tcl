# ---------------------------------------------------------------------------
# txs_interface.tcl: top level port budgets and crossings
# ---------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# A timing view of the top is written with ::txs_timing_view set, because
# write_timing_model adds the clock driver's delay to every arc of the view.
if {![info exists ::txs_timing_view] || !$::txs_timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk eth_clk lane*_clk}]
}

set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays get 10% each way in
# place of the 5% that covers the slow and fast standard cell views.
set typical_macros [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late  1.10 -cell_delay $typical_macros

# The lane's timing view is written by write_timing_model, whose clock to
# output arcs are the lane's late arrivals: it has no early arc, and the
# session's derates do not change it. On R14 the FF view gave
# core_clk -> bw_data[88] 174 ps where the lane's own early path is about
# 145 ps, so the top read +2.2 ps of hold on u_lane1/bw_data_reg[88] into
# write stage 1 where flat timing of both netlists read -19.4 ps, and 1,011
# lane-to-top endpoints missed only flat. The lane's arcs get an early
# derate of 0.85 in place of 0.95; on R14's top at FF it gave 1,019 hold
# misses down to -17.9 ps, against flat's 1,011 down to -19.4 ps. Late
# arcs keep 1.05, and the lane's input checks are not derated.
# Flat timing links the lanes' netlists, whose cells keep the 0.95 above.
set lane_views {}
foreach lane [get_cells -quiet u_lane*] {
  if {![get_property $lane is_hierarchical]} {
    lappend lane_views $lane
  }
}
if {[llength $lane_views]} {
  set_timing_derate -early 0.85 -cell_delay $lane_views
}

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# lane<N>_clk: IQ streams (south edge)
# ---------------------------------------------------------------------------

for {set n 0} {$n < 8} {incr n} {
  set lane_edge [at_mean_arrival lane${n}_clk]
  set iq_inputs [get_ports [list lane${n}_iq_tdata* lane${n}_iq_tuser* lane${n}_iq_tvalid lane${n}_iq_tlast]]
  set iq_ready  [get_ports lane${n}_iq_tready]

  set_input_delay  {*}$lane_edge -max 800 $iq_inputs
  set_input_delay  {*}$lane_edge -min 0   $iq_inputs
  set_output_delay {*}$lane_edge -max 900 $iq_ready
  set_output_delay {*}$lane_edge -min 0   $iq_ready
}

# ---------------------------------------------------------------------------
# eth_clk: egress to the MAC (north edge)
# ---------------------------------------------------------------------------

set eth_edge [at_mean_arrival eth_clk]
set egress_outputs [get_ports {egr_tdata* egr_tkeep* egr_tvalid egr_tlast}]

set_output_delay {*}$eth_edge -max 1550 $egress_outputs
set_output_delay {*}$eth_edge -min 0    $egress_outputs
set_input_delay  {*}$eth_edge -max 1550 [get_ports egr_tready]
set_input_delay  {*}$eth_edge -min 0    [get_ports egr_tready]

# ---------------------------------------------------------------------------
# eth_clk: configuration streams (west edge)
# ---------------------------------------------------------------------------

set config_inputs  [get_ports {cfg_in_tdata* cfg_in_tkeep* cfg_in_tvalid cfg_in_tlast cfg_out_tready}]
set config_outputs [get_ports {cfg_in_tready cfg_out_tdata* cfg_out_tkeep* cfg_out_tvalid cfg_out_tlast}]

set_input_delay  {*}$eth_edge -max 1400 $config_inputs
set_input_delay  {*}$eth_edge -min 0    $config_inputs
set_output_delay {*}$eth_edge -max 1400 $config_outputs
set_output_delay {*}$eth_edge -min 0    $config_outputs

# ---------------------------------------------------------------------------
# core_clk: symbol strobe and number (west edge)
# ---------------------------------------------------------------------------

set core_edge [at_mean_arrival core_clk]
set symbol_inputs [get_ports {sym_strobe sym_num*}]

set_input_delay {*}$core_edge -max 500 $symbol_inputs
set_input_delay {*}$core_edge -min 0   $symbol_inputs

# ---------------------------------------------------------------------------
# Scan chains (west edge)
# ---------------------------------------------------------------------------

# Chains 4N and 4N+1 run on lane N's clock and 4N+2 and 4N+3 on core_clk,
# through lane N. Chains 32, 33 and 35 are the top's own on core_clk, and
# chain 34 runs on eth_clk. The ports are timed in both modes because the
# SI setup arcs of the scan flops do not depend on SE. Each lane's own scan
# budget of 500 ps holds the top's wire, so the tester side gets 100 ps.
set eth_chains {34}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain < 32 && $chain % 4 < 2} {
    set chain_edge [at_mean_arrival lane[expr {$chain / 4}]_clk]
  } elseif {$chain in $eth_chains} {
    set chain_edge $eth_edge
  } else {
    set chain_edge $core_edge
  }
  set chain_in  [get_ports scan_in\[$chain\]]
  set chain_out [get_ports scan_out\[$chain\]]

  set_input_delay  {*}$chain_edge -max 100 $chain_in
  set_input_delay  {*}$chain_edge -min 0   $chain_in
  set_output_delay {*}$chain_edge -max 100 $chain_out
  set_output_delay {*}$chain_edge -min 0   $chain_out
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set raw_resets [get_ports {core_rst_n eth_rst_n lane*_rst_n}]

# Raw resets assert asynchronously into the reset synchronizers of their own
# domain and of the far side of each crossing they clear, inside the lanes
# too, and release through them. Assertion must reach every synchronizer,
# and the ready and valid outputs that it forces low, within one lane period.
set_max_delay 2000 -ignore_clock_latency -from $raw_resets
# Release is retimed by the synchronizers, so removal is not checked
set_false_path -hold -from $raw_resets

# ---------------------------------------------------------------------------
# core_clk and eth_clk crossings
# ---------------------------------------------------------------------------

# The two clocks are asynchronous. Every path between them ends in a
# two-stage synchronizer (egress FIFO Gray pointers, configuration request
# and acknowledge toggles, flush handshake) or carries data held still until
# a synchronized pointer or toggle selects it (frame lengths, configuration
# words). Only the skew between bits matters, so each direction is bounded
# to one core period.
set_max_delay 1017 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks eth_clk]
# Eth to core: the same bound, for the same reason
set_max_delay 1017 -ignore_clock_latency -from [get_clocks eth_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks eth_clk]
# Nor in the other direction
set_false_path -hold -from [get_clocks eth_clk] -to [get_clocks core_clk]
