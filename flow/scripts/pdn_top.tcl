# ---------------------------------------------------------------------------
# pdn_top.tcl: top grid with M8 and M9 mesh
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Standard cells and mesh
# ---------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 5.4 um: at 10.8 um the rows beside the schedule SRAM's
# halo were fed from one strap and dropped 2.33% at sign-off (R14); the
# same layout regridded at 5.4 um read 0.87% in the project's own solve.
add_pdn_stripe -grid top -layer M5 -width 0.12  -pitch 5.4  -offset 2.0  -spacing 0.072

# The mesh is fed at bumps 50 um apart, and M8 and M9 are thin in this kit,
# so their pairs repeat every 6 um to spread each bump's current. At a 40 um
# pitch the small SRAMs hung on one or two M5 to M8 via stacks.
add_pdn_stripe -grid top -layer M8 -width 1.6   -pitch 6.0  -offset 2.0  -spacing 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -pitch 6.0  -offset 2.0  -spacing 1.0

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
define_pdn_grid -macro -cells fakeram7_256x256 -name banks -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid banks -layer M5 -width 0.12 -pitch 5.4 -offset 1.0 -spacing 0.072
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# The schedule SRAM and the egress FIFOs draw 3 to 6 mW on a few hundred
# um2 each, so their M5 straps are twice as dense as over the banks.
define_pdn_grid -macro -cells {fakeram7_128x64 fakeregfile_64x64} -name small_srams \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid small_srams -layer M5 -width 0.12 -pitch 2.7 -offset 1.0 -spacing 0.072
add_pdn_connect -grid small_srams -layers {M4 M5}
add_pdn_connect -grid small_srams -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
