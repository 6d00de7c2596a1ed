# ---------------------------------------------------------------------------
# ci_checks.tcl: constraint, macro and supply checks after placement
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_design $::env(CI_DATABASE)

set block    [ord::get_db_block]
set failures {}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

if {[catch {load_timing $::env(SDC_FILE)} message]} {
  lappend failures "sdc: $::env(SDC_FILE) does not read ($message)"
} else {
  set unmatched [regexp -all -line {not found|no valid objects|no matching} $::sdc_messages]
  if {$unmatched} {
    lappend failures "sdc: $unmatched names that match nothing"
  }

  tee -variable setup_messages -quiet {check_setup -unconstrained_endpoints -verbose}
  if {[regexp {There are (\d+) unconstrained endpoints} $setup_messages -> count]} {
    lappend failures "sdc: $count unconstrained endpoints"
  }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "supply: $floating power or ground pins without a net"
}
# Cells are not on their rows until detailed placement, so the grid is
# checked as a floorplan: straps and macro pins, not cell pins.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid is not connected ($message)"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set report [open $::env(CI_REPORT) w]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "ci_checks: FAIL $failure"
}
if {![llength $failures]} {
  puts $report "PASS"
  puts "ci_checks: PASS"
}
close $report
exit [expr {[llength $failures] ? 1 : 0}]
