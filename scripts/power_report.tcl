# ---------------------------------------------------------------------------
# power_report.tcl: one level's power from RTL activity
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level        $::env(POWER_LEVEL)
set stage        $::env(POWER_STAGE)
set output       $::env(POWER_OUTPUT)

read_db $::env(POWER_DATABASE)

# ---------------------------------------------------------------------------
# Typical corner
# ---------------------------------------------------------------------------

suppress_message STA 1212
foreach lib [lsort [glob $::env(POWER_LIB_DIR)/*.lib]] {
  read_liberty $lib
}

# The SRAM views exist at the typical corner only, and the lane's view is
# the one that its own flow wrote.
if {$level eq "txs"} {
  foreach name {fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$name.lib
  }
  read_liberty build/txs_lane/txs_lane_tt.lib
}

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc flow/sdc/${level}_func.sdc

source $platform_dir/setRC.tcl
if {$stage eq "6_final"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Annotation targets
# ---------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set targets [open $output.targets w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match ICG* [$master getName]] && [string match {_*_} [regsub {_clone_[0-9]+$} $name ""]]} {
    # A gate that synthesis inferred has no RTL signal: its output takes the
    # activity that the timer propagates from its enable and clock.
    set kind inferred
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [[$iterm getMTerm] getName]
      puts $targets "$kind $name $pin [expr {$pin eq {QN}}]"
    }
  }
}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    puts $targets "port $name - 0"
  }
}
close $targets

# ---------------------------------------------------------------------------
# RTL activity
# ---------------------------------------------------------------------------

exec python3 scripts/power_activity.py annotate \
  --saif $::env(POWER_SAIF) --trace-log $::env(POWER_TRACE_LOG) --scope $::env(POWER_SCOPE) \
  --declarations $::env(POWER_DECLARATIONS) --targets $output.targets \
  --output $output.activity.tcl --summary $output.mapping
source $output.activity.tcl

# Input ports and macro outputs that the RTL does not have (the scan
# ports) are held still, rather than taking the timer's default of 0.1
# transitions a cycle, which would count in the idle run as in the load.
set_power_activity -input -density 0.0 -duty 0.5

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

report_activity_annotation > $output.annotation
report_power -format json > $output.json
source scripts/power_breakdown.tcl

# Macros are the SRAMs and, at the top, the lanes
set macros [get_cells -quiet -filter "ref_name !~ *_ASAP7_75t_*" *]
set srams {}
foreach cell $macros {
  if {[get_property $cell ref_name] ne "txs_lane"} {
    lappend srams $cell
  }
}
foreach group {macros srams} {
  if {[llength [set $group]]} {
    report_power -instances [set $group] -format json > $output.$group.json
  } else {
    set stream [open $output.$group.json w]
    puts $stream "\[\]"
    close $stream
  }
}

set stream [open $output w]
puts $stream "level      $level"
puts $stream "database   $::env(POWER_DATABASE)"
puts $stream "parasitics [expr {$stage eq {6_final} ? {extracted} : {placement estimate}}]"
puts $stream "activity   $::env(POWER_SAIF)"
puts $stream "macros     [llength $macros]"
close $stream
report_power >> $output
