# ---------------------------------------------------------------------------
# pdn_lane.tcl: lane grid with M5 supply pins
# ---------------------------------------------------------------------------

# The M5 straps are the lane's supply pins, so the top joins them from M6.
define_pdn_grid -name lane -voltage_domains CORE -pins M5

add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -pitch 5.4  -offset 1.5 -spacing 0.072

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
