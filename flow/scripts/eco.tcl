# ---------------------------------------------------------------------------
# eco.tcl: cell swaps on the routed database
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_design $out_dir/5_2_route.odb
set ::clock_tree_built 1
load_timing $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/test_ports.tcl

# Extraction rewrites the database's wires in its own order, and a database
# written after it lost 17 wire pieces in the GDS, so the SPEF comes from a
# session of its own.
set spef $out_dir/reports/5_3_eco.spef
exec env EXTRACT_DB=$out_dir/5_2_route.odb EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -exit $::env(FLOW_DIR)/scripts/extract.tcl \
  > $out_dir/reports/5_3_eco_extract.log 2>@1
read_spef $spef

# Buffers whose routed pin contacts and spacing hold for the delay cell of
# the same width, found in a session of their own from the same database
set footprint_list $out_dir/reports/5_3_eco_footprint.txt
exec env ECO_FOOTPRINT_DB=$out_dir/5_2_route.odb ECO_FOOTPRINT_LIST=$footprint_list \
  openroad -python -no_splash -exit $::env(FLOW_DIR)/scripts/eco_footprint.py \
  > $out_dir/reports/5_3_eco_footprint.log 2>@1
puts [exec grep -v "^\\\[" $out_dir/reports/5_3_eco_footprint.log]
set footprint [dict create]
foreach line [split [string trim [exec cat $footprint_list]] "\n"] {
  dict set footprint {*}$line
}

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

# The kit's three flavours of a cell share one layout and differ only in
# their implant, so a swap needs no placement or routing change. A buffer on
# a hold path may also become the delay cell of its width where the list
# above shows that its routed contacts still land on the new pins.
set vt_order {SL L R}
# The kit's Liberty times are in ps, and so are the session's slacks
set hold_margin  $::env(ECO_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set guard        $::env(ECO_GUARD_PS)
set swaps [dict create]

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return ""
}

proc swappable {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  if {[$master isBlock] || [$db_inst isDoNotTouch]} {
    return 0
  }
  expr {[vt_of [$master getName]] ne ""}
}

# Worst slack over every pin of the cell, late or early
proc cell_slack {inst min_max} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_to {inst vt} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] "_ASAP7_75t_$vt" name
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq "" || [get_property $cell dont_use]} {
    return 0
  }
  replace_cell $inst $cell
  return 1
}

# Keeps a new master only when the endpoint gains and the other side of the
# cell keeps its guard.
proc try_master {inst cell endpoint min_max} {
  global guard swaps
  set other [expr {$min_max eq "min" ? "max" : "min"}]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set from [lindex [get_lib_cells -quiet */[$master getName]] 0]
  set before [get_property $endpoint slack_$min_max]
  set other_before [cell_slack $inst $other]
  replace_cell $inst $cell
  set after [get_property $endpoint slack_$min_max]
  set other_after [cell_slack $inst $other]
  if {$after <= $before || ($other_after < $guard && $other_after < $other_before)} {
    replace_cell $inst $from
    return 0
  }
  set name [[sta::sta_to_db_inst $inst] getName]
  if {![dict exists $swaps $name]} {
    dict set swaps $name [$master getName]
  }
  return 1
}

# One flavour faster (step -1) or slower (+1)
proc try_swap {inst step endpoint min_max} {
  global vt_order
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set index [expr {[lsearch $vt_order [vt_of [$master getName]]] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return 0
  }
  regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] "_ASAP7_75t_[lindex $vt_order $index]" name
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq "" || [get_property $cell dont_use]} {
    return 0
  }
  try_master $inst $cell $endpoint $min_max
}

# The delay cell of the buffer's width, for hold only
proc try_footprint {inst endpoint} {
  global footprint
  set name [[sta::sta_to_db_inst $inst] getName]
  if {![dict exists $footprint $name]} {
    return 0
  }
  set cell [lindex [get_lib_cells -quiet */[dict get $footprint $name]] 0]
  if {$cell eq "" || [[[sta::sta_to_db_inst $inst] getMaster] getName] eq [dict get $footprint $name]} {
    return 0
  }
  try_master $inst $cell $endpoint min
}

# Cells of an endpoint's worst path, launching register included and the
# capturing register left out. Paths are found again after every swap,
# since a swap invalidates the ones found before it.
proc path_cells {endpoint min_max} {
  set path_end [lindex [find_timing_paths -to $endpoint -path_delay $min_max] 0]
  if {$path_end eq ""} {
    return {}
  }
  set endpoint_inst [get_full_name [[$path_end pin] instance]]
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {$name eq $endpoint_inst || $name in $cells || ![swappable $inst]} {
      continue
    }
    lappend cells $name
  }
  return $cells
}

proc failing_endpoints {min_max margin} {
  set path_ends [find_timing_paths -path_delay $min_max -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  lmap path_end $path_ends { get_full_name [$path_end pin] }
}

# Swaps cells of each failing path until it meets its margin, in three
# passes, so that a cell can move two flavours. The capturing register is
# tried last, in either direction, since its own setup and hold times
# change with its flavour.
proc repair {min_max margin step} {
  set count 0
  foreach pass {1 2 3} {
    foreach name [failing_endpoints $min_max $margin] {
      # Output ports are met by the port budgets, not here
      if {[catch {get_pins $name} endpoint] || $endpoint eq ""} {
        continue
      }
      foreach cell [path_cells $endpoint $min_max] {
        if {[get_property $endpoint slack_$min_max] >= $margin} {
          break
        }
        incr count [try_swap [get_cells $cell] $step $endpoint $min_max]
      }
      if {$min_max eq "min"} {
        foreach cell [path_cells $endpoint min] {
          if {[get_property $endpoint slack_min] >= $margin} {
            break
          }
          incr count [try_footprint [get_cells $cell] $endpoint]
        }
      }
      set capture [$endpoint instance]
      foreach direction [list $step [expr {-$step}]] {
        if {[get_property $endpoint slack_$min_max] < $margin && [swappable $capture]} {
          incr count [try_swap $capture $direction $endpoint $min_max]
        }
      }
    }
  }
  puts "Swaps for [expr {$min_max eq "max" ? "setup" : "hold"}]: $count"
}

# ---------------------------------------------------------------------------
# Scheduled offsets
# ---------------------------------------------------------------------------

# The tree stage builds each scheduled pin's chain on placement estimates,
# and routing moves it against the registers: on R18 the FIFO write clocks
# came out 14 to 21 ps earlier than at the tree stage, up to 43 ps before
# their intent at SS. Each chain whose pins lie more than ECO_OFFSET_WINDOW_PS
# from their intent at either corner moves its buffers one flavour at a
# time, nearest the pins first, while that brings its worst pin nearer its
# intent. An offset is the pin's arrival less the mean arrival of the
# clock's other register pins in the top, late at SS and early at FF; the
# offset check takes the mean of early and late, which differs by the OCV
# derate, about 5% of the offset.
set offset_window $::env(ECO_OFFSET_WINDOW_PS)

proc plain {name} {
  string map {\\ ""} $name
}

proc offset_table {path} {
  set rows {}
  set text [open $path]
  foreach line [split [read $text] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "pins,*" $line]} {
      continue
    }
    lassign [split $line ,] pattern clock ss ff
    lappend rows [list [string map {\[ \\\[ \] \\\]} $pattern] $clock $ss $ff]
  }
  close $text
  if {![llength $rows]} {
    error "offset table $path holds no rows"
  }
  return $rows
}

# Scheduled pins by the chain buffer that drives them, and the nominal
# arrival of each clock at both corners
proc offset_chains {table} {
  global offset_nominal
  set block [ord::get_db_block]
  set chains [dict create]
  set sums [dict create]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    lappend pins $pin
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "txs_lane"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
          if {$pin ne "" && [sta::is_clock $pin]} {
            lappend pins $pin
          }
        }
      }
    }
  }
  set seen [dict create]
  foreach pin $pins {
    set name [plain [get_full_name $pin]]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$db_inst getMaster]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set row ""
    foreach entry $table {
      if {[string match [lindex $entry 0] $name] && [lindex $entry 1] in $clocks} {
        set row $entry
      }
    }
    if {$row ne ""} {
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      set chain [expr {$driver eq "" ? "" : [get_full_name [$driver instance]]}]
      dict lappend chains $chain [list $pin [lindex $row 1] [lindex $row 2] [lindex $row 3]]
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
      foreach clock $clocks {
        dict incr sums "$clock count"
        foreach corner {ss ff} arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] {
          set sum [expr {[dict exists $sums "$clock $corner"] ? [dict get $sums "$clock $corner"] : 0.0}]
          dict set sums "$clock $corner" [expr {$sum + $arrival}]
        }
      }
    }
  }
  foreach key [dict keys $sums "* count"] {
    set clock [lindex $key 0]
    set count [dict get $sums $key]
    set offset_nominal($clock) [list [expr {[dict get $sums "$clock ss"] / $count}] [expr {[dict get $sums "$clock ff"] / $count}]]
  }
  return $chains
}

# Worst distance from intent over a chain's pins, and the mean error at SS
proc chain_error {members} {
  global offset_nominal
  set worst 0.0
  set sum 0.0
  foreach member $members {
    lassign $member pin clock ss ff
    lassign $offset_nominal($clock) nominal_ss nominal_ff
    set error_ss [expr {[get_property $pin arrival_max_rise] - $nominal_ss - $ss}]
    set error_ff [expr {[get_property $pin arrival_min_rise] - $nominal_ff - $ff}]
    set worst [expr {max($worst, abs($error_ss), abs($error_ff))}]
    set sum [expr {$sum + $error_ss}]
  }
  return [list $worst [expr {$sum / [llength $members]}]]
}

proc report_offsets {chains title} {
  global offset_nominal
  puts "Scheduled offsets, $title (ps; late at SS, early at FF, against the clock's other registers):"
  dict for {chain members} $chains {
    foreach member $members {
      lassign $member pin clock ss ff
      lassign $offset_nominal($clock) nominal_ss nominal_ff
      puts [format "  %-50s SS %7.1f (%4.0f)  FF %7.1f (%4.0f)  chain %s" [plain [get_full_name $pin]] \
        [expr {[get_property $pin arrival_max_rise] - $nominal_ss}] $ss \
        [expr {[get_property $pin arrival_min_rise] - $nominal_ff}] $ff $chain]
    }
  }
}

# Buffers of a chain, nearest the pins first, up to the tree or the gate
proc chain_cells {driver} {
  set cells {}
  set inst [get_cells -quiet $driver]
  while {$inst ne "" && [string match offset_* [get_full_name $inst]]} {
    lappend cells $inst
    set input [get_pins -quiet [get_full_name $inst]/A]
    set upstream [lindex [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
    set inst [expr {$upstream eq "" ? "" : [$upstream instance]}]
  }
  return $cells
}

proc trim_offsets {chains window} {
  global vt_order swaps
  set count 0
  dict for {chain members} $chains {
    lassign [chain_error $members] worst mean
    if {$worst <= $window} {
      continue
    }
    # Early pins take slower flavours, late pins faster ones
    set step [expr {$mean < 0 ? 1 : -1}]
    foreach pass {1 2} {
      foreach inst [chain_cells $chain] {
        if {$worst <= $window || ![swappable $inst]} {
          continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        set from [[$db_inst getMaster] getName]
        set index [expr {[lsearch $vt_order [vt_of $from]] + $step}]
        if {$index < 0 || $index >= [llength $vt_order]} {
          continue
        }
        if {![swap_to $inst [lindex $vt_order $index]]} {
          continue
        }
        lassign [chain_error $members] after
        if {$after < $worst} {
          set worst $after
          if {![dict exists $swaps [$db_inst getName]]} {
            dict set swaps [$db_inst getName] $from
          }
          incr count
        } else {
          swap_to $inst [vt_of $from]
        }
      }
    }
  }
  puts "Swaps for offsets: $count"
}

set offset_chains [offset_chains [offset_table $::env(CTS_OFFSET_TABLE)]]
report_offsets $offset_chains "before"
trim_offsets $offset_chains $offset_window
report_offsets $offset_chains "after"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

repair max $setup_margin -1
report_worst_slack -max -digits 1
repair min $hold_margin 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Drivers of nets over the slew limit, a flavour faster where the slew falls
# and the driver keeps its hold guard
proc slew_violators {} {
  tee -variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins [get_pins $name]
    }
  }
  return $pins
}

set slew_swaps 0
foreach pin [slew_violators] {
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq "" || ![swappable [$driver instance]]} {
    continue
  }
  set inst [$driver instance]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set from [vt_of [$master getName]]
  if {$from eq "SL"} {
    continue
  }
  set slew_before [get_property $pin slew_max]
  set hold_before [cell_slack $inst min]
  swap_to $inst SL
  set hold_after [cell_slack $inst min]
  if {[get_property $pin slew_max] >= $slew_before || ($hold_after < $guard && $hold_after < $hold_before)} {
    swap_to $inst $from
    continue
  }
  dict set swaps [[sta::sta_to_db_inst $inst] getName] [$master getName]
  incr slew_swaps
}
puts "Swaps for slew: $slew_swaps"

dict for {name master} $swaps {
  set now [[[ord::get_db_block] findInst $name] getMaster]
  puts [format "swap %-60s %-28s %s" $name $master [$now getName]]
}
puts "Cells swapped: [dict size $swaps]"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -violators
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0 -format end
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0 -format end

write_db $out_dir/5_3_eco.odb
