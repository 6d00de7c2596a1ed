# ---------------------------------------------------------------------------
# cts.tcl: clock trees, offsets and post-tree repair
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_design $out_dir/3_place.odb
load_timing $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# Level hook: the top takes the SRAM clock pins off the nets here, so that
# the builder does not give them a macro tree of their own.
if {$::env(CTS_BEFORE_SCRIPT) ne ""} {
  source $::env(CTS_BEFORE_SCRIPT)
}

set tree_options {}
# The level hook may name the nets to build, which leaves gated branches
# unpadded
if {[info exists ::cts_clock_nets]} {
  lappend tree_options -clk_nets [join $::cts_clock_nets " "]
}
if {$::env(CTS_BUFFER_DISTANCE) ne ""} {
  lappend tree_options -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)
}
clock_tree_synthesis {*}$tree_options \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -buf_list                     $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  -dont_use_dummy_load

# Level hook: SRAM clock pins rejoin the register tree and the scheduled
# offsets are inserted as leaf buffers.
if {$::env(CTS_AFTER_SCRIPT) ne ""} {
  source $::env(CTS_AFTER_SCRIPT)
}

set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Port budgets against the built tree
# ---------------------------------------------------------------------------

# The interface file then propagates clocks and measures port budgets from
# the mean arrival at the registers, at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/test_ports.tcl

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Setup and hold with propagated clocks
# ---------------------------------------------------------------------------

repair_clock_nets
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
# Placement estimates overstate the delay of long data wires against
# extraction (R11: 30 ps estimated and 12 ps extracted from a lane input
# buffer to its lane pin), which hid 30 to 40 ps of hold misses at FF. Early
# data net delays are scaled down for the hold repair and the rest of this
# stage's reports.
set hold_net_derate $::env(CTS_HOLD_NET_DERATE)
if {$hold_net_derate != 1.0} {
  set_timing_derate -early -data -net_delay $hold_net_derate
  puts "Early data net derate for hold repair: $hold_net_derate"
}
# Hold repair stops at its buffer limit (RSZ-0060) with misses left, which
# the stage reports instead of failing.
if {[catch {repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)} message]} {
  puts "Hold repair stopped: $message"
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $out_dir/4_cts.odb
