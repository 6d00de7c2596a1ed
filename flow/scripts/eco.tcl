# ---------------------------------------------------------------------------
# eco.tcl: timing and slew repair on the routed database
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_design $out_dir/5_2_route.odb
set ::clock_tree_built 1
load_timing $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/test_ports.tcl

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set block [ord::get_db_block]

# Extracted values reach the timer only through a SPEF read back
proc extract_routed {name} {
  global platform_dir out_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/reports/$name.spef
  read_spef $out_dir/reports/$name.spef
}

# Connections of every net, with the master and place of each cell on it
proc net_signatures {} {
  global block
  set signatures [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# ---------------------------------------------------------------------------
# Routed parasitics
# ---------------------------------------------------------------------------

extract_routed 5_3_eco_before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Cells already placed stay where they are, so only the new and resized
# ones are legalised and only their nets are routed again.
set before [net_signatures]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)} message]} {
  puts "Hold repair stopped: $message"
}

foreach inst $placed {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $placed {
  if {![catch {$inst getName}] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Wires of every net whose cells or connections changed
set after [net_signatures]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "Nets to route again: $changed"
global_route -end_incremental -congestion_report_file $out_dir/reports/5_3_congestion.rpt

detailed_route \
  -output_drc           $out_dir/reports/5_3_eco_drc.rpt \
  -droute_end_iter      $::env(DRT_END_ITERATION) \
  -or_seed              1 \
  -verbose              1

extract_routed 5_3_eco_after
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $out_dir/5_3_eco.odb
