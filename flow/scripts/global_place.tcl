# ---------------------------------------------------------------------------
# global_place.tcl: global placement and scan stitching
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_design $out_dir/2_5_pdn.odb
load_timing $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)

global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$::env(GPL_ARGS)

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Buffers added by the resizer have no supply until the rules run again.
global_connect

write_db $out_dir/3_1_gplace.odb
