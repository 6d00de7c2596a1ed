# ---------------------------------------------------------------------------
# repair.tcl: electrical and timing repair at both corners
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_design $out_dir/3_1_gplace.odb
load_timing $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)

# Synthesis leaves one tie cell per constant, which on R11 drove 21 reset
# synchronizer pins across 130 um at 495 ps slew. Each load gets its own.
foreach {cell port} {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Slew, capacitance and fanout
# ---------------------------------------------------------------------------

# Every switching port gets its own buffer, scan and reset ports too.
buffer_ports -inputs -outputs
# A fanout limit for the repairs alone, not for sign-off: estimates read
# the slew of a wide net low, and R22's read mux select (a BUFx5 with 81
# loads) passed them and read 321.5 ps at sign-off against Liberty's 320 ps.
if {$::env(REPAIR_MAX_FANOUT) ne ""} {
  set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
}
repair_design -slew_margin 20 -cap_margin 20

# ---------------------------------------------------------------------------
# Setup at SS, hold at FF
# ---------------------------------------------------------------------------

# Clocks are ideal until the tree is built, so hold repair here only covers
# the short paths that no clock skew can fix, scan shift among them.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN_PS)  -max_utilization $::env(MAX_UTILIZATION)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Buffers added by the resizer have no supply until the rules run again.
global_connect

write_db $out_dir/3_2_repair.odb
