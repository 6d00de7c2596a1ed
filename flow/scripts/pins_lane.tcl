# ---------------------------------------------------------------------------
# pins_lane.tcl: lane pin sides
# ---------------------------------------------------------------------------

# IQ from the beamformer on the south edge
set south [ports_matching {iq_* lane_clk lane_rst_n}]
set_io_pin_constraint -pin_names $south -region bottom:*

# Bank write, section status, release, gains, core clock and scan on the north
set north {}
foreach name [ports_matching *] {
  if {$name ni $south} {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $north -region top:*
