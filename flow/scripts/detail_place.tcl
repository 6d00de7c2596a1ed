# ---------------------------------------------------------------------------
# detail_place.tcl: legal placement
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_design $out_dir/3_2_repair.odb

# Repair buffers nets that cross the bank row where the wire runs, over the
# banks and up to 42 um from a row, beyond the default search window.
detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose

write_db $out_dir/3_place.odb
