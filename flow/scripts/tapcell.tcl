# ---------------------------------------------------------------------------
# tapcell.tcl: well taps and end caps
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_design $out_dir/2_3_pins.odb

# Row pieces under 14 um between macros get no taps of their own, so they are
# removed, and the narrow-gap blockages keep cells out of them.
tapcell \
  -distance       25 \
  -row_min_width  14 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $::env(MACRO_HALO) \
  -halo_width_y   $::env(MACRO_HALO)

write_db $out_dir/2_4_tapcell.odb
