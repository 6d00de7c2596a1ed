# ---------------------------------------------------------------------------
# pdn_top.tcl: top grid with M8 and M9 mesh
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Standard cells and mesh
# ---------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -pitch 10.8 -offset 2.0  -spacing 0.072
add_pdn_stripe -grid top -layer M8 -width 1.6   -pitch 40.0 -offset 10.0 -spacing 1.6
add_pdn_stripe -grid top -layer M9 -width 1.6   -pitch 40.0 -offset 10.0 -spacing 1.6

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# Default via arrays between the M8 and M9 straps break the deck's spacing,
# so their cuts are pitched explicitly.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------

# The lane's own M5 straps are its supply pins, reached from the M8 straps.
define_pdn_grid -macro -cells txs_lane -name lanes -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# SRAM supply pins are M4 rails, reached by M5 straps over each macro.
define_pdn_grid -macro -cells {fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64} -name srams \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid srams -layer M5 -width 0.12 -pitch 5.4 -offset 1.0 -spacing 0.072
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
