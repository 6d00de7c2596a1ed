# ---------------------------------------------------------------------------
# macros_top.tcl: lanes, banks and FIFO macros of the top
# ---------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_x0     [expr {[$core xMin] / double($dbu)}]
set core_y0     [expr {[$core yMin] / double($dbu)}]
set core_x1     [expr {[$core xMax] / double($dbu)}]
set core_y1     [expr {[$core yMax] / double($dbu)}]
set centre_x    [expr {($core_x0 + $core_x1) / 2}]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macro origins go on a 0.432 um grid in x and 0.27 um rows in y.
proc place_at {inst x y orientation} {
  set x [expr {round($x / 0.432) * 0.432}]
  set y [expr {round($y / 0.270) * 0.270}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# ---------------------------------------------------------------------------
# Lanes along the south edge
# ---------------------------------------------------------------------------

lassign [master_size txs_lane] lane_width lane_height
set lanes       [macros_of txs_lane]
set lane_pitch  [expr {floor(($lane_width + $::env(LANE_CHANNEL)) / 0.432 + 1e-9) * 0.432}]
set lane_x0     [expr {round(($centre_x - (8 * $lane_width + 7 * ($lane_pitch - $lane_width)) / 2) / 0.432) * 0.432}]
# The lanes stand on a strip of rows that holds their IQ port buffers and
# hold cells beside the south ports.
set lane_y      [expr {$core_y0 + $::env(LANE_SOUTH_STRIP)}]
set lane_top    [expr {$lane_y + $lane_height}]

foreach lane $lanes {
  regexp {(\d+)} [$lane getName] -> index
  place_at $lane [expr {$lane_x0 + $index * $lane_pitch}] $lane_y R0
}

# ---------------------------------------------------------------------------
# Bank pairs above their lanes
# ---------------------------------------------------------------------------

# Both banks of a pair are mirrored in y, so rd_out is on the upper half and
# the address, enable and clock pins face the write band. The even bank is
# also mirrored in x, so the two pin edges face across the pin channel.
lassign [master_size fakeram7_256x256] bank_width bank_height
set banks       [macros_of fakeram7_256x256]
set pair_width  [expr {2 * $bank_width + $::env(BANK_PIN_CHANNEL)}]
set pair_pitch  [expr {max($lane_pitch, $pair_width + $::env(BANK_PAIR_GAP))}]
set pair_x0     [expr {$centre_x - (8 * $pair_width + 7 * ($pair_pitch - $pair_width)) / 2}]
set bank_y      [expr {$lane_top + [lindex $::env(TOP_BANDS) 0]}]

foreach bank $banks {
  regexp {(\d+)} [$bank getName] -> index
  set pair [expr {$index / 2}]
  set x    [expr {$pair_x0 + $pair * $pair_pitch}]
  if {$index % 2 == 0} {
    place_at $bank $x $bank_y R180
  } else {
    place_at $bank [expr {$x + $bank_width + $::env(BANK_PIN_CHANNEL)}] $bank_y MX
  }
}

# ---------------------------------------------------------------------------
# Schedule SRAM at the centre of the write band
# ---------------------------------------------------------------------------

lassign [master_size fakeram7_128x64] schedule_width schedule_height
set write_band [lindex $::env(TOP_BANDS) 0]
foreach schedule [macros_of fakeram7_128x64] {
  place_at $schedule [expr {$centre_x - $schedule_width / 2}] \
    [expr {$lane_top + ($write_band - $schedule_height) / 2}] R0
}

# ---------------------------------------------------------------------------
# Egress FIFO row in the egress band
# ---------------------------------------------------------------------------

# Macro m holds bytes 8m to 8m+7, so the row runs west to east by index and
# each macro's pin edge faces the channel to its west.
lassign [master_size fakeregfile_64x64] fifo_width fifo_height
set fifos       [macros_of fakeregfile_64x64]
set fifo_pitch  [expr {$fifo_width + $::env(FIFO_CHANNEL)}]
set fifo_x0     [expr {$centre_x - (8 * $fifo_pitch - $::env(FIFO_CHANNEL)) / 2}]
set egress_band [lindex $::env(TOP_BANDS) 3]
set fifo_y      [expr {$core_y1 - $egress_band + ($egress_band - $fifo_height) / 2}]

foreach fifo $fifos {
  regexp {(\d+)} [$fifo getName] -> index
  place_at $fifo [expr {$fifo_x0 + $index * $fifo_pitch}] $fifo_y R0
}

foreach inst [concat $lanes $banks [macros_of fakeram7_128x64] $fifos] {
  $inst setPlacementStatus FIRM
}
