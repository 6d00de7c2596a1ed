# ---------------------------------------------------------------------------
# power_breakdown.tcl: power of each clock branch and gate
# ---------------------------------------------------------------------------

# Sourced by power_report.tcl once the activity is set. Every cell is put
# on one branch: the free-running branch of its clock from the port to the
# gates' clock pins, or the branch below one clock gate. A gate cell itself
# sits on the branch above it, since its clock pin toggles with that one.
# Logic cells and macros are listed apart.

proc breakdown_gate_name {name} {
  return [regsub {_clone_[0-9]+$} $name ""]
}

proc breakdown_walk {net branch} {
  global breakdown_branch breakdown_role breakdown_gates
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists breakdown_branch($name)]} {
      continue
    }
    set master [$inst getMaster]
    set breakdown_branch($name) $branch
    if {[$master isBlock]} {
      set breakdown_role($name) macro
      continue
    }
    if {[string match ICG* [$master getName]]} {
      set breakdown_role($name) gate
      set gate [breakdown_gate_name $name]
      lappend breakdown_gates($gate) $name
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        breakdown_walk $output "gate $gate"
      }
      continue
    }
    if {[$master isSequential]} {
      set breakdown_role($name) register
      continue
    }
    set breakdown_role($name) clock
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        breakdown_walk [$out getNet] $branch
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Branches from each clock port
# ---------------------------------------------------------------------------

array unset breakdown_branch
array unset breakdown_role
array unset breakdown_gates
set block [ord::get_db_block]
set breakdown_clocks {}
foreach clock [all_clocks] {
  set period [get_property $clock period]
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "power_breakdown: clock port [get_full_name $source] has no net"
    }
    lappend breakdown_clocks [list [get_full_name $source] $period]
    breakdown_walk [$bterm getNet] "free [get_full_name $source]"
  }
}

# ---------------------------------------------------------------------------
# Power of every cell
# ---------------------------------------------------------------------------

set breakdown_cells [get_cells *]
report_power -instances $breakdown_cells -format json > $output.cells.json

set stream [open $output.branches w]
foreach entry $breakdown_clocks {
  puts $stream "clock [lindex $entry 0] [lindex $entry 1]"
}
foreach gate [lsort [array names breakdown_gates]] {
  foreach cell $breakdown_gates($gate) {
    set pin [get_pins $cell/GCLK]
    set activity [get_property $pin activity]
    set clock_pin [get_pins $cell/CLK]
    puts $stream "gate $gate $cell $breakdown_branch($cell) [lindex $activity 0] [lindex $activity 2] [lindex [get_property $clock_pin activity] 0]"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[info exists breakdown_branch($name)]} {
    puts $stream "cell $name [$master getName] $breakdown_role($name) $breakdown_branch($name)"
  } elseif {[$master isBlock]} {
    puts $stream "cell $name [$master getName] macro none"
  } elseif {[$master isSequential]} {
    puts $stream "cell $name [$master getName] unclocked none"
  } else {
    puts $stream "cell $name [$master getName] logic none"
  }
}
close $stream
