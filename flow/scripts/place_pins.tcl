# ---------------------------------------------------------------------------
# place_pins.tcl: pin placement stage
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_design $out_dir/2_2_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Port names that match any of the glob patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

source $::env(PIN_SCRIPT)

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

write_db $out_dir/2_3_pins.odb
