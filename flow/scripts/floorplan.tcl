# ---------------------------------------------------------------------------
# floorplan.tcl: netlist to sized floorplan with scan flops
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_design $out_dir/1_synth.v
load_timing $::env(SDC_FILE)

# Synthesis buffers go before sizing, since repair rebuffers after placement.
remove_buffers

source $::env(FLOW_DIR)/scripts/scan_swap.tcl

# A register named like a port makes the port net's parasitic nodes
# (name:index) read as pins of that register, so it takes a suffix.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [string map {[ \\[ ] \\]} [$bterm getName]]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    regexp {^([^\[]*)(.*)$} [$bterm getName] all base index
    $inst rename ${base}_reg[string map {[ \\[ ] \\]} $index]
  }
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set margin      $::env(CORE_MARGIN)
set cell_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Widths snap to 0.432 um (site and M5 pitch) and heights to 2.16 um (row and
# M4 pitch), so the die sits on the top's grid when it is placed as a macro.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

if {$::env(FLOORPLAN_STYLE) eq "utilization"} {
  # Repair and taps grow the cell area by PLACE_GROWTH, and the outline is
  # sized so that the placed design, not the netlist, sits at the target.
  set core_area [expr {$cell_area * $::env(PLACE_GROWTH) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set aspect    $::env(ASPECT_RATIO)
  set discriminant [expr {4 * pow($margin * (1 + $aspect), 2) - 4 * $aspect * (4 * $margin * $margin - $core_area)}]
  set die_width [expr {(2 * $margin * (1 + $aspect) + sqrt($discriminant)) / (2 * $aspect)}]
  set die_width  [snap_up $die_width 0.432]
  set die_height [snap_up [expr {$die_width * $aspect}] 2.16]
} else {
  # The top's height follows its bands, south to north (the row strip under
  # the lanes, the lanes, then TOP_BANDS), and its width the aspect ratio.
  set lane_master [[ord::get_db] findMaster txs_lane]
  set die_height  [expr {2 * $margin + $::env(LANE_SOUTH_STRIP) + [$lane_master getHeight] / double($dbu)}]
  foreach band $::env(TOP_BANDS) {
    set die_height [expr {$die_height + $band}]
  }
  # The bank row of eight pairs can set the width instead.
  set bank_master [[ord::get_db] findMaster fakeram7_256x256]
  set bank_row    [expr {16 * [$bank_master getWidth] / double($dbu) + 8 * $::env(BANK_PIN_CHANNEL) + 7 * $::env(BANK_PAIR_GAP) + 2 * $margin}]
  set die_width   [snap_up [expr {max($die_height / $::env(ASPECT_RATIO), $bank_row)}] 0.432]
  set die_height  [snap_up [expr {$die_width * $::env(ASPECT_RATIO)}] 2.16]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, cell area %.1f um2" $die_width $die_height $cell_area]

write_db $out_dir/2_1_floorplan.odb
