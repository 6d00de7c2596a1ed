# ---------------------------------------------------------------------------
# detail_place.tcl: legal placement
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_design $out_dir/3_2_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/3_place.odb
