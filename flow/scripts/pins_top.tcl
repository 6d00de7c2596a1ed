# ---------------------------------------------------------------------------
# pins_top.tcl: top pin sides and regions
# ---------------------------------------------------------------------------

proc span_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

set die       [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set centre_x  [expr {$die_width / 2}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txs_lane"} {
    regexp {(\d+)} [$inst getName] -> index
    dict set lanes $index $inst
  }
}

# ---------------------------------------------------------------------------
# South: each lane's clock, reset and IQ under its lane
# ---------------------------------------------------------------------------

dict for {index lane} $lanes {
  lassign [span_of $lane] x0 x1
  set_io_pin_constraint -pin_names [ports_matching [list lane${index}_*]] -region [format "bottom:%.3f-%.3f" $x0 $x1]
}

# Core clock and reset in the channel between lanes 3 and 4
lassign [span_of [dict get $lanes 3]] -> channel_x0
lassign [span_of [dict get $lanes 4]] channel_x1
set_io_pin_constraint -pin_names [ports_matching {core_clk core_rst_n}] -region [format "bottom:%.3f-%.3f" $channel_x0 $channel_x1]

# ---------------------------------------------------------------------------
# North: egress at the centre, eth clock and reset west of it
# ---------------------------------------------------------------------------

set egress_half [expr {$::env(EGRESS_PIN_SPAN) / 2.0}]
set_io_pin_constraint -pin_names [ports_matching {egr_*}] \
  -region [format "top:%.3f-%.3f" [expr {$centre_x - $egress_half}] [expr {$centre_x + $egress_half}]]
# The eth clock's sinks lie west of the centre, so its port sits on the
# west side of the egress span.
set_io_pin_constraint -pin_names [ports_matching {eth_clk eth_rst_n}] \
  -region [format "top:%.3f-%.3f" [expr {$centre_x - $egress_half - 10}] [expr {$centre_x - $egress_half}]]

# ---------------------------------------------------------------------------
# West: configuration, symbol strobe and scan
# ---------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_matching {cfg_* sym_* scan_*}] -region left:*
