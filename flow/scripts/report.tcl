# ---------------------------------------------------------------------------
# report.tcl: stage timing, cell counts and utilization
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

set stage $::env(REPORT_STAGE)
load_design $out_dir/$stage.odb
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
load_timing $::env(SDC_FILE)
if {$::clock_tree_built} {
  source $::env(FLOW_DIR)/scripts/test_ports.tcl
}

# Placement and global route are estimated, a routed database extracted.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
switch -glob $stage {
  3_* - 4_* {
    estimate_parasitics -placement
  }
  5_1_* {
    read_guides $out_dir/5_1_grt.guide
    estimate_parasitics -global_routing
  }
  default {
    # The extracted values reach the timer only through a SPEF read back.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/reports/${stage}.spef
    read_spef $out_dir/reports/${stage}.spef
  }
}

set report [open $out_dir/reports/${stage}_summary.txt w]

# ---------------------------------------------------------------------------
# Slack per clock
# ---------------------------------------------------------------------------

# Setup at the slow corner, hold at the fast one; TNS sums the worst path to
# every failing endpoint.
proc clock_slack {clock delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -path_group [list $clock] \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total [llength $paths]]
}

puts $report [format "%-12s %-6s %-6s %10s %12s %10s" clock check corner "WNS (ps)" "TNS (ps)" endpoints]
# Crossings bounded by set_max_delay form their own group.
foreach clock [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] [list "path delay"]] {
  foreach {delay check corner} {max setup slow min hold fast} {
    lassign [clock_slack $clock $delay $corner] worst total count
    if {$worst eq ""} {
      set worst none
    } else {
      set worst [format %.1f $worst]
    }
    puts $report [format "%-12s %-6s %-6s %10s %12.1f %10d" [string map {" " _} $clock] $check $corner $worst $total $count]
  }
}

# ---------------------------------------------------------------------------
# Cells and area
# ---------------------------------------------------------------------------

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set logic      0
set buffers    0
set physical   0
set slvt       0
set flops      0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} $name]} {
    incr physical
  } elseif {[regexp {^(BUF|HB|TIEHI|TIELO)} $name]} {
    incr buffers
  } else {
    incr logic
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    incr flops
  }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set standard  [expr {$logic + $buffers}]

puts $report ""
puts $report [format "%-28s %10d" "logic cells" $logic]
puts $report [format "%-28s %10d" "buffers and ties" $buffers]
puts $report [format "%-28s %10d" "taps" $physical]
puts $report [format "%-28s %10d" "flops" $flops]
puts $report [format "%-28s %9.1f%%" "SLVT share" [expr {100.0 * $slvt / max($standard, 1)}]]
puts $report [format "%-28s %10.1f" "cell area (um2)" $cell_area]
puts $report [format "%-28s %10.1f" "core area (um2)" $core_area]
puts $report [format "%-28s %9.1f%%" "utilization" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

puts $report ""
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/reports/${stage}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $out_dir/reports/${stage}_hold.rpt
check_setup -verbose > $out_dir/reports/${stage}_check_setup.rpt

puts [exec cat $out_dir/reports/${stage}_summary.txt]
