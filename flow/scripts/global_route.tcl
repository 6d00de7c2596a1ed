# ---------------------------------------------------------------------------
# global_route.tcl: global routing and repair on routed estimates
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_design $out_dir/4_cts.odb
set ::clock_tree_built 1
load_timing $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/test_ports.tcl

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(GRT_ADJUSTMENT)

pin_access
global_route -congestion_report_file $out_dir/reports/5_1_congestion.rpt -verbose {*}$::env(GRT_ARGS)

# ---------------------------------------------------------------------------
# Repair on global route parasitics
# ---------------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The tree stage's hold cells keep their masters through the repairs below
# where this stage does not repair hold itself. On R16 the design repair
# sized eleven HB4xp67 cells ahead of lane 7's IQ pins down to BUFx2, and
# their lost delay came back as hold misses at sign-off.
set hold_cells {}
if {$::env(GRT_KEEP_HOLD_CELLS)} {
  set hold_cells [get_cells -quiet hold*]
  set_dont_touch $hold_cells
  puts "Hold cells kept: [llength $hold_cells]"
}

if {$::env(REPAIR_MAX_FANOUT) ne ""} {
  set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
}
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
# Hold repair stops at its buffer limit (RSZ-0060) with misses left, which
# the stage reports instead of failing.
if {$::env(GRT_REPAIR_HOLD) && [catch {repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)} message]} {
  puts "Hold repair stopped: $message"
}
# Timing repair buffers and resizes after the design repair above: on R12
# and R14 it left a BUFx10 with 89 loads (net18919), which global route
# estimated at 296 ps and sign-off read at 377 ps against Liberty's 320 ps.
# A second design repair on the new netlist split it (117 ps estimated, on
# R12's layout).
if {$::env(GRT_SECOND_REPAIR)} {
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(GRT_SECOND_SLEW_MARGIN) -cap_margin 20
}
if {[llength $hold_cells]} {
  unset_dont_touch $hold_cells
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/5_1_congestion_timing.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_guides $out_dir/5_1_grt.guide
write_db $out_dir/5_1_grt.odb
