# ---------------------------------------------------------------------------
# cts_top_after.tcl: SRAM clocks and scheduled offsets on the built tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock of a net, by walking up through buffers and gates to a port
proc net_clock {net} {
  if {$net eq "NULL"} {
    return ""
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Output pin, location (um) and SS arrival of each net of a tree
proc tree_nets {root} {
  global dbu
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e5} {
          lappend nets [list $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $arrival]
        }
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]] && ![string match offset_* [[$iterm getInst] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Loads grouped so that each lies within reach (um) of its group's first
proc leaf_clusters {loads reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set clusters {}
  set remaining $loads
  while {[llength $remaining]} {
    lassign [[lindex $remaining 0] getAvgXY] ok seed_x seed_y
    set members {}
    set others {}
    foreach iterm $remaining {
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $limit} {
        lappend members $iterm
      } else {
        lappend others $iterm
      }
    }
    lappend clusters $members
    set remaining $others
  }
  return $clusters
}

# ---------------------------------------------------------------------------
# Tree buffer placement
# ---------------------------------------------------------------------------

# The builder's H-tree points fall on the SRAM rows, and its buffers land
# at a row's edge, up to 200 um from their loads. Each buffer that it made
# is moved to the centre of its loads, leaves first, and then legalised.
# The builder also moves the trunk buffers that drive its nets to its own
# root points, so they go back to where the trunk put them.
foreach trunk $::trunk_places {
  lassign $trunk name place
  [$block findInst $name] setLocation {*}$place
}
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} {
    lappend tree_buffers $inst
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $tree_buffers {
    set output [[$inst findITerm Y] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    set leaf 0
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
      incr count
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    # A buffer that drives only buffers counts its driver as one more load,
    # which shortens the long wire into the tree's top.
    set input [[$inst findITerm A] getNet]
    if {!$leaf && $input ne "NULL"} {
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] ok x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
foreach inst $tree_buffers {
  $inst setLocation {*}[nearest_site {*}[$inst getLocation]]
}
detailed_placement
puts "Tree buffers moved to their loads: [llength $tree_buffers]"

# Long wires left between the trunk and the trees get their buffers before
# the branches are measured.
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Far leaf loads
# ---------------------------------------------------------------------------

# The centre of a leaf's loads can lie far from one of them, and a load
# 100 um from its leaf buffer reaches the clock slew limit at TT. Loads beyond
# CTS_LEAF_REACH of their leaf buffer move to a copy of the buffer, on the
# same input net, at their own centre.
set leaf_copies 0
foreach inst $tree_buffers {
  if {[catch {$inst getName}]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set input  [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] buffer_x buffer_y
  set far {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu) > $::env(CTS_LEAF_REACH)} {
      lappend far $iterm
    }
  }
  set part 0
  foreach cluster [leaf_clusters $far $::env(CTS_BALANCE_REACH)] {
    set sum_x 0
    set sum_y 0
    foreach iterm $cluster {
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    }
    set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_leafcopy_${part}_[$inst getName]]
    $copy setLocation {*}[nearest_site [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block clkbuf_leafcopy_${part}_[$output getName]]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
    }
    incr part
    incr leaf_copies
  }
}
detailed_placement
estimate_parasitics -placement
puts "Leaf buffers copied to far loads: $leaf_copies"

# ---------------------------------------------------------------------------
# Tree wiring rule
# ---------------------------------------------------------------------------

# The builder gives its root nets double spacing, which the router can meet
# only by detours several times the net's span. The trees are short enough to
# route at the default rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Tree nets back on the default wiring rule: $ndr_nets"

# ---------------------------------------------------------------------------
# Branch measures
# ---------------------------------------------------------------------------

# Registers reached from a net through buffers, and through gates too
# when asked
proc branch_registers {net {through_gates 0}} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {$through_gates && [string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e5} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# ---------------------------------------------------------------------------
# Driver chains
# ---------------------------------------------------------------------------

# Every held pin gets a chain of buffers from the tree net whose arrival,
# plus the chain, comes nearest its target. The chain's links are spread
# along the way from that net's driver to the pins, at most a hop apart, so
# that neither the tree net nor any link drives a long wire; links beyond
# those the distance needs sit at the pins. Pins on one net with one intent
# and within CTS_OFFSET_RADIUS share a chain. A chain with a target is
# rebuilt with the measured error for a few rounds, each measured after
# legalisation.
set buffer_delay $::env(CTS_OFFSET_BUFFER_DELAY)
set wire_delay   $::env(CTS_OFFSET_WIRE_DELAY)
# Longest wire a link drives (um): the resizer's limit for clock nets is
# 151 um, and a link over 50 um of M5 and its load stays near the buffer
# delay above.
set hop 50.0
# A gate this close to a tree net (um) is joined to it without a buffer
set direct 20.0
# So is a lane's core clock pin this close to a trunk net, since it drives
# one buffer inside the lane. Lane 7's pin lies 33 um from the east spine's
# third buffer, and a link there put it 54 ps past its target at the tree
# stage.
set direct_lane 40.0
set small_master [$db findMaster $::env(CTS_OFFSET_BUFFER)]
set large_master [$db findMaster $::env(CTS_OFFSET_BUFFER_LARGE)]
# The ECO stage trims each scheduled chain after routing by moving its
# buffers between threshold-voltage flavours, so a chain to a scheduled
# pin is built in the middle flavour and can be moved either way: routing
# can make a chain later than this stage estimates, and a chain of the
# fastest flavour leaves the trim nothing to speed it up with. Gate chains
# and lane pins keep the fast flavour, since the trim does not move them.
set pin_large_master [$db findMaster $::env(CTS_OFFSET_PIN_BUFFER_LARGE)]
# A gate chain drives one clock pin and toggles on every edge, idle or
# not, so its links are the smaller LVT buffer, which draws less at idle
# than a large SLVT one.
set gate_master [$db findMaster $::env(CTS_GATE_CHAIN_BUFFER)]
set next_index 0

proc build_chains {phase rounds {replan {}}} {
  global block db dbu nominal hop direct direct_lane buffer_delay wire_delay small_master large_master pin_large_master gate_master next_index
  global offset_plan offset_kind offset_correction offset_chain offset_done offset_source offset_load offset_achieved

  # Clusters; every gate has its own. A second call rebuilds the chains
  # given with their new targets.
  set clusters {}
  if {[llength $replan]} {
    set planned $replan
  }
  set remaining {}
  foreach held $::held_pins {
    if {[lindex $held 4] eq $phase} {
      lappend remaining $held
    }
  }
  if {[llength $replan]} {
    set remaining {}
  }
  while {[llength $remaining]} {
    lassign [lindex $remaining 0] seed_inst seed_pin seed_net seed_intent
    set seed [[$block findInst $seed_inst] findITerm $seed_pin]
    lassign [$seed getAvgXY] ok seed_x seed_y
    set members [list $seed]
    set others  {}
    foreach held [lrange $remaining 1 end] {
      lassign $held inst pin net intent
      set iterm [[$block findInst $inst] findITerm $pin]
      lassign [$iterm getAvgXY] ok x y
      set distance [expr {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu)}]
      if {$phase eq "pin" && $net eq $seed_net && $intent == $seed_intent && $distance <= $::env(CTS_OFFSET_RADIUS)} {
        lappend members $iterm
      } else {
        lappend others $held
      }
    }
    lappend clusters [list $seed_net $seed_intent $members]
    set remaining $others
  }

  # Plan: clock, intent, target, centre, candidates, members, net. A gate
  # has no target at first and takes the earliest arrival in reach.
  if {![llength $replan]} {
    set planned {}
  }
  foreach cluster $clusters {
    set index $next_index
    incr next_index
    lassign $cluster net_name intent members
    set root  [$block findNet $net_name]
    set clock [net_clock $root]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    }
    set target [expr {$phase eq "gate" ? 0.0 : $nominal($clock) + $intent}]
    set offset_plan($index) [list $clock $intent $target \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] \
      [tree_nets $root] $members $net_name]
    set offset_kind($index) $phase
    set offset_correction($index) 0.0
    set offset_chain($index) {}
    set offset_done($index) 0
    lappend planned $index
  }

  for {set round 0} {$round < $rounds} {incr round} {
    foreach index $planned {
      if {$offset_done($index)} {
        continue
      }
      lassign $offset_plan($index) clock intent target center_x center_y candidates members net_name
      set cx [expr {$center_x / double($dbu)}]
      set cy [expr {$center_y / double($dbu)}]

      # Remove the previous round's chain
      foreach iterm $members {
        $iterm disconnect
      }
      if {[info exists offset_source($index)]} {
        incr offset_load($offset_source($index)) -1
      }
      foreach inst $offset_chain($index) {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }
      set offset_chain($index) {}

      # A gate's own output is used only where it has no tree, and no tree
      # net feeds more than CTS_OFFSET_FANOUT chains, so no driver is
      # overloaded. Where every net is at its limit, the limit is lifted.
      # A trunk net may feed twice as many gate chains. A chain whose best
      # net under the limit cannot reach its target looks past the limit as
      # well, since a far pin (lane 7's core clock) or gate (the decoder's
      # clones) otherwise hangs on a late net once the early ones are taken.
      # A pin's own net, the output of the gate that it sits behind, is
      # taken only where no net below it reaches the target: below a gate
      # that drives its registers directly, the only net is the leaf
      # balance chain, which brings them to nominal and is too late for an
      # early pin.
      set fanout [expr {$phase eq "gate" ? 2 * $::env(CTS_OFFSET_FANOUT) : $::env(CTS_OFFSET_FANOUT)}]
      set lane_pin [expr {[[[[lindex $members 0] getInst] getMaster] getName] eq "txs_lane"}]
      set lead_gate [expr {$phase eq "gate" && [[[lindex $members 0] getInst] getName] in $::lead_gates}]
      set best ""
      foreach {limit own} [list $fanout 0 1000 0 1000 1] {
        if {$best ne "" && ($target <= 0 || [lindex $best 6] <= $::env(CTS_OFFSET_TOLERANCE_PS))} {
          break
        }
        foreach candidate $candidates {
          lassign $candidate net x y arrival
          if {!$own && [llength $candidates] > 1 && [$net getName] eq $net_name} {
            continue
          }
          if {[info exists offset_load($net)] && $offset_load($net) >= $limit} {
            continue
          }
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          set hops  [expr {max(1, int(ceil($distance / $hop)))}]
          if {$phase eq "gate" && $distance <= $direct} {
            set hops 0
          }
          if {$lane_pin && $distance <= $direct_lane && [string match clock_trunk_* [$net getName]]} {
            set hops 0
          }
          set base  [expr {$arrival + $wire_delay * $distance + $offset_correction($index)}]
          set count [expr {max($hops, min(8, round(($target - $base) / $buffer_delay)))}]
          if {$phase eq "gate"} {
            set count $hops
          }
          set timing [expr {abs($base + $count * $buffer_delay - $target)}]
          set error  [expr {$timing + 0.05 * $distance}]
          # A gate with a target takes the tap with the fewest links that
          # is not later than its target, and the latest of those, since
          # the rest of the delay is built below the gate. A gate with
          # scheduled pins below it takes such a tap only within three
          # links' delay of its target, and else the latest tap that is not
          # late: the chains to its pins and the leaf balance of its other
          # registers make up the rest, and the leaf balance adds at most
          # eight links, so a tap far earlier than its target is better
          # taken than a late one.
          if {$phase eq "gate" && $target > 0} {
            set early [expr {$target - ($base + $count * $buffer_delay)}]
            if {$early >= -$::env(CTS_OFFSET_TOLERANCE_PS)} {
              set error [expr {100.0 * $count + max(0.0, $early) / 10.0}]
              if {$lead_gate && $early > 3 * $buffer_delay} {
                set error [expr {5000.0 + $early}]
              }
            } else {
              set error [expr {10000.0 - $early}]
            }
            set timing [expr {max(0.0, -$early)}]
          }
          if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $count $x $y $hops $timing]
          }
        }
      }
      lassign $best error source count source_x source_y hops timing
      incr offset_load($source)
      set offset_source($index) $source
      # SRAM clock pins load a small buffer by about 90 ps
      set macro 0
      foreach iterm $members {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set macro 1
        }
      }
      set master [expr {$macro || [llength $members] > 8 || $hops > 1 ? $large_master : $small_master}]
      if {$master eq $large_master && $phase eq "pin" && !$lane_pin} {
        set master $pin_large_master
      }
      # A gate that drives scheduled pins keeps the SLVT links: LVT links
      # shrink to about 0.52 of their SS delay at FF against 0.62, which
      # would move the pins below it past their FF intents.
      if {$phase eq "gate"} {
        set gate_net [[[[lindex $members 0] getInst] findITerm GCLK] getNet]
        if {$gate_net eq "NULL" || ![dict exists $::lead [$gate_net getName]]} {
          set master $gate_master
        }
      }

      set input $source
      for {set link 0} {$link < $count} {incr link} {
        set fraction [expr {min(1.0, ($link + 1) / double($hops))}]
        set x [expr {round(($source_x + $fraction * ($cx - $source_x)) * $dbu)}]
        set y [expr {round(($source_y + $fraction * ($cy - $source_y)) * $dbu)}]
        set inst [odb::dbInst_create $block $master offset_${index}_$link]
        $inst setLocation {*}[nearest_site $x $y]
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block offset_${index}_net_$link]
        $output setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        lappend offset_chain($index) $inst
        set input $output
      }
      foreach iterm $members {
        $iterm connect $input
      }
    }

    # Measure every chain once a round, legalised
    detailed_placement
    estimate_parasitics -placement
    set open 0
    foreach index $planned {
      lassign $offset_plan($index) clock intent target center_x center_y candidates members
      set first [lindex $members 0]
      set pin [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]]
      set offset_achieved($index) [get_property $pin arrival_max_rise]
      set miss [expr {$offset_achieved($index) - $target}]
      # A gate with scheduled pins below it is rebuilt until it is no later
      # than its target, since its pins cannot be brought back from a late
      # gate; other gates take one round.
      set lead_gate [expr {$phase eq "gate" && $target > 0 && [[$first getInst] getName] in $::lead_gates}]
      if {($phase eq "gate" && (!$lead_gate || $miss <= $::env(CTS_OFFSET_TOLERANCE_PS))) \
          || ($phase ne "gate" && abs($miss) <= $::env(CTS_OFFSET_TOLERANCE_PS))} {
        set offset_done($index) 1
      } else {
        set offset_correction($index) [expr {$offset_correction($index) + $miss}]
        incr open
      }
    }
    puts "Chains to ${phase}s, round $round: $open outside the tolerance"
    if {$open == 0} {
      break
    }
  }
}

# The builder clones a gate of many loads, and the clone has no clock,
# since the gate's own clock pin was held. It joins the held gates with
# its original's net.
set held_nets {}
foreach held $::held_pins {
  dict set held_nets [lindex $held 0] [lindex $held 2]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL" \
      || [dict exists $held_nets [$inst getName]]} {
    continue
  }
  set net_name ""
  dict for {name net} $held_nets {
    if {[string first $name [$inst getName]] >= 0} {
      set net_name $net
    }
  }
  if {$net_name eq ""} {
    error "clock gate [$inst getName] has no clock and no held original"
  }
  lappend ::held_pins [list [$inst getName] CLK $net_name 0 gate]
  puts "Gate clone of the builder held: [$inst getName]"
}

# Gates whose outputs drive scheduled pins, with the earliest intent
set lead {}
foreach held $::held_pins {
  lassign $held inst pin net intent kind
  if {$kind eq "pin"} {
    dict set lead $net [expr {min($intent, [dict exists $lead $net] ? [dict get $lead $net] : 0)}]
  }
}
# Gates that drive scheduled pins, by name, since a delay below a gate
# later gives its output a net of another name
set lead_gates {}
foreach held $::held_pins {
  lassign $held inst pin net intent kind
  if {$kind eq "gate"} {
    set output [[[$block findInst $inst] findITerm GCLK] getNet]
    if {$output ne "NULL" && [dict exists $lead [$output getName]]} {
      lappend lead_gates $inst
    }
  }
}
puts "Gates with scheduled pins below them: [llength $lead_gates]"

# Gates first, so that the bands and leaves are measured with their
# registers. Each gate first takes the earliest tap in reach; then, with
# the delay of the gate and its own tree measured, the tap nearest the
# time at which 80% of the clock's registers can arrive, so that the
# leaves below need little delay.
build_chains gate 1
set gate_delay {}
set gate_means {}
foreach index [array names offset_plan] {
  lassign $offset_plan($index) clock intent target center_x center_y candidates members
  set gate  [[lindex $members 0] getInst]
  set mean  [mean_arrival [branch_registers [[$gate findITerm GCLK] getNet]]]
  set clock_arrival $offset_achieved($index)
  if {$mean ne "" && [string is double -strict $clock_arrival] && abs($clock_arrival) < 1e5} {
    dict set gate_delay $index [expr {$mean - $offset_achieved($index)}]
    dict lappend gate_means $clock $mean
  }
}
set retapped {}
dict for {clock means} $gate_means {
  set means [lsort -real $means]
  set tap_target($clock) [lindex $means [expr {int(0.8 * ([llength $means] - 1))}]]
  puts [format "Gate taps: %s registers at %.1f ps" $clock $tap_target($clock)]
}
# A gate that drives scheduled pins is tapped early enough for their
# chains too: a buffer, the gate and some margin ahead of the earliest
# intent.
foreach index [array names offset_plan] {
  lassign $offset_plan($index) clock intent target center_x center_y candidates members
  set output [[[[lindex $members 0] getInst] findITerm GCLK] getNet]
  set target ""
  if {[dict exists $gate_delay $index]} {
    set target [expr {$tap_target($clock) - [dict get $gate_delay $index]}]
  }
  if {[dict exists $lead [$output getName]] && [info exists tap_target($clock)]} {
    set early [expr {$tap_target($clock) + [dict get $lead [$output getName]] - 3 * $buffer_delay}]
    set target [expr {$target eq "" ? $early : min($target, $early)}]
  }
  if {$target ne ""} {
    lset offset_plan($index) 2 $target
    set offset_done($index) 0
    lappend retapped $index
  }
}
build_chains gate 4 $retapped

# ---------------------------------------------------------------------------
# Delay below the gates
# ---------------------------------------------------------------------------

# Masters of a delay chain of at most the given delay at SS: delay cells
# for the bulk, buffers for the rest, and a large buffer that drives the
# loads. A delay cell gives about twice a buffer's delay for a third of its
# internal power. Each delay is taken at its upper end, so that a chain
# comes out early rather than late: leaf balance later delays an early
# group, but nothing brings a late one back.
set delay_cell_master  [$db findMaster $::env(CTS_DELAY_CELL)]
set delay_cell_delay   $::env(CTS_DELAY_CELL_DELAY)
set fine_master        [$db findMaster $::env(CTS_OFFSET_BUFFER)]
set fine_delay         [expr {$::env(CTS_OFFSET_BUFFER_DELAY) + 2}]
set drive_master       [$db findMaster $::env(CTS_OFFSET_PIN_BUFFER_LARGE)]
set drive_delay        $::env(CTS_DRIVE_BUFFER_DELAY)

proc chain_masters {delay} {
  global delay_cell_master delay_cell_delay fine_master fine_delay drive_master drive_delay
  if {$delay < $drive_delay - 5} {
    return {}
  }
  set rest [expr {$delay - $drive_delay}]
  set cells [expr {max(0, int(floor($rest / $delay_cell_delay)))}]
  set rest [expr {$rest - $cells * $delay_cell_delay}]
  set fine [expr {max(0, int(floor($rest / $fine_delay)))}]
  set masters {}
  for {set link 0} {$link < $cells} {incr link} {
    lappend masters $delay_cell_master
  }
  for {set link 0} {$link < $fine} {incr link} {
    lappend masters $fine_master
  }
  lappend masters $drive_master
  return $masters
}

# The gates are tapped early, and the delay that brings their registers to
# the clock's tap time is built between the gate's output and its tree, so
# it toggles only while the gate is open.
set below_cells 0
set below_gates 0
foreach index $retapped {
  lassign $offset_plan($index) clock intent target
  set achieved $offset_achieved($index)
  if {![string is double -strict $achieved] || abs($achieved) > 1e5} {
    continue
  }
  set masters [chain_masters [expr {$target - $achieved}]]
  if {![llength $masters]} {
    continue
  }
  set gate [[lindex [lindex $offset_plan($index) 6] 0] getInst]
  set output_pin [$gate findITerm GCLK]
  set tree [$output_pin getNet]
  $output_pin disconnect
  set place [nearest_site {*}[$gate getLocation]]
  set input_net [odb::dbNet_create $block gate_delay_${index}_net_in]
  $input_net setSigType CLOCK
  $output_pin connect $input_net
  set link 0
  foreach master $masters {
    set cell [odb::dbInst_create $block $master gate_delay_${index}_$link]
    $cell setLocation {*}$place
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input_net
    if {$link == [llength $masters] - 1} {
      [$cell findITerm Y] connect $tree
    } else {
      set input_net [odb::dbNet_create $block gate_delay_${index}_net_$link]
      $input_net setSigType CLOCK
      [$cell findITerm Y] connect $input_net
    }
    incr link
  }
  incr below_cells [llength $masters]
  incr below_gates
}
detailed_placement
estimate_parasitics -placement
puts "Delay below the gates: $below_cells cells below $below_gates gates"
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    puts "Gate without a clock: [$inst getName]"
  }
}

# ---------------------------------------------------------------------------
# Band balance
# ---------------------------------------------------------------------------

# The band above the bank row is reached through the link buffers, so the
# band that comes out earlier is delayed at its trunk buffer by whole
# buffers of the trunk's size.
set trunk_delay 20.0
estimate_parasitics -placement
set band_mean {}
foreach name {clock_trunk_lower clock_trunk_upper} {
  set output [[[$block findInst $name] findITerm Y] getNet]
  dict set band_mean $name [mean_arrival [branch_registers $output 1]]
  puts [format "Band %s: %.1f ps" $name [dict get $band_mean $name]]
}
set lower_mean [dict get $band_mean clock_trunk_lower]
set upper_mean [dict get $band_mean clock_trunk_upper]
set early_band [expr {$lower_mean < $upper_mean ? "clock_trunk_lower" : "clock_trunk_upper"}]
set band_links [expr {int(round(abs($upper_mean - $lower_mean) / $trunk_delay))}]
set trunk_buffer [$block findInst $early_band]
set input_pin [$trunk_buffer findITerm A]
set input [$input_pin getNet]
lassign [$trunk_buffer getLocation] x y
$input_pin disconnect
for {set link 0} {$link < $band_links} {incr link} {
  set buffer [odb::dbInst_create $block $trunk_master band_delay_$link]
  $buffer setLocation {*}[nearest_site $x $y]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block band_delay_net_$link]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set input $output
}
$input_pin connect $input
puts "Band balance: $band_links buffers ahead of $early_band"
detailed_placement
estimate_parasitics -placement

# The band delay also makes every gate tapped in the early band later. A
# gate with scheduled pins below it is tapped again from the nets as they
# now are, to the time that it had before, since its pins need that time.
# The leaf balance below then brings its other registers to nominal.
set late_leads {}
foreach index $retapped {
  lassign $offset_plan($index) clock intent target center_x center_y candidates members net_name
  set gate [[lindex $members 0] getInst]
  if {[$gate getName] ni $lead_gates} {
    continue
  }
  set before $offset_achieved($index)
  set now [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
  if {![string is double -strict $now] || $now - $before <= $::env(CTS_OFFSET_TOLERANCE_PS)} {
    continue
  }
  puts [format "Band delay moved gate %s from %.1f to %.1f ps" [$gate getName] $before $now]
  lset offset_plan($index) 2 [expr {min($target, $before)}]
  lset offset_plan($index) 5 [tree_nets [$block findNet $net_name]]
  set offset_correction($index) 0.0
  set offset_done($index) 0
  lappend late_leads $index
}
if {[llength $late_leads]} {
  build_chains gate 4 $late_leads
}
puts "Gates with scheduled pins tapped again after the band delay: [llength $late_leads]"

# ---------------------------------------------------------------------------
# Leaf balance
# ---------------------------------------------------------------------------

# A chain between a tree buffer and its register loads, so that whatever
# else the buffer drives keeps its time. The link that drives the loads is
# a large buffer, since a small one driving eight flops exceeds the clock
# slew limit at the far pins at TT.
# The builder hangs a few registers straight on its upper nets, and such a
# group can be spread wide, and a flop 100 um from the rest exceeds the clock
# slew limit at TT whatever the flavour or size of the link that drives it.
# The loads are therefore split into clusters, each within
# CTS_BALANCE_REACH um of its first load, and each cluster gets a chain of
# its own at its centre.
# A cluster of a few loads is driven by a smaller buffer
set small_drive_master [$db findMaster $::env(CTS_DRIVE_SMALL_BUFFER)]

proc delay_loads {driver loads delay prefix} {
  global block small_drive_master
  set masters [chain_masters $delay]
  set count [llength $masters]
  if {$count == 0} {
    return 0
  }
  set output_pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
  set source [[$driver findITerm $output_pin] getNet]
  set part 0
  foreach cluster [leaf_clusters $loads $::env(CTS_BALANCE_REACH)] {
    set sum_x 0
    set sum_y 0
    foreach iterm $cluster {
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    }
    set place [nearest_site [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
    set name ${prefix}_[$driver getName]
    if {$part > 0} {
      append name _part$part
    }
    set input $source
    for {set link 0} {$link < $count} {incr link} {
      set master [lindex $masters $link]
      if {$link == $count - 1 && [llength $cluster] <= $::env(CTS_DRIVE_SMALL_LOADS)} {
        set master $small_drive_master
      }
      set buffer [odb::dbInst_create $block $master ${name}_$link]
      $buffer setLocation {*}$place
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net_$link]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      set input $output
    }
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $input
    }
    incr part
  }
  return [expr {$part * $count}]
}

# The registers on each net of a tree that the builder made form a group.
# Groups that come out early are delayed below their buffer to the
# mean below which 90% of the clock's registers lie; later ones are left,
# so the tree's insertion is not raised to its latest branch. Leaves under
# a gate are delayed below it and toggle only while it is open. Gates
# themselves are never delayed.
set balance_delay [expr {$::env(CTS_OFFSET_BUFFER_DELAY) + 2}]
set balance_share 0.90
set targets {}
# A second pass measures the first pass's chains and adds to those that
# fall short, towards the same targets.
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set groups {}
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set gate   [string match ICG* $master]
    if {!$gate && !([string match BUF* $master] && ([string match clkbuf_* $name] \
        || [string match gate_delay_* $name] || ([string match balance_* $name] && $pass > 0)))} {
      continue
    }
    set output [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    set pins {}
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && ![string match BUF* [[$load getMaster] getName]] \
          && ![string match HB* [[$load getMaster] getName]] \
          && ![string match ICG* [[$load getMaster] getName]] && ![[$load getMaster] isBlock]} {
        lappend loads $iterm
        lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $pins]} {
      lappend groups [list $inst $loads $pins]
    }
  }
  set measured {}
  set by_clock {}
  foreach group $groups {
    lassign $group driver loads pins
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set clock [net_clock [$input getNet]]
    set mean  [mean_arrival $pins]
    lappend measured [list $driver $loads $clock $mean]
    if {$mean ne ""} {
      dict lappend by_clock $clock [list $mean [llength $pins]]
    }
  }
  dict for {clock entries} $by_clock {
    set total 0
    foreach entry $entries {
      incr total [lindex $entry 1]
    }
    set count 0
    foreach entry [lsort -real -index 0 $entries] {
      lassign $entry mean size
      incr count $size
      if {$pass == 0} {
        dict set targets $clock $mean
      }
      if {$count >= $balance_share * $total} {
        break
      }
    }
  }
  set inserted 0
  foreach entry $measured {
    lassign $entry driver loads clock mean
    if {$mean eq "" || ![dict exists $targets $clock]} {
      continue
    }
    set delay [expr {min(8 * $balance_delay, [dict get $targets $clock] - $mean)}]
    if {$delay > 0} {
      incr inserted [delay_loads $driver $loads $delay balance_$pass]
    }
  }
  dict for {clock target} $targets {
    puts [format "Leaf balance, pass %d: %s to %.1f ps" $pass $clock $target]
  }
  puts "Leaf balance, pass $pass: [llength $groups] groups, $inserted buffers"
  detailed_placement
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Nominal arrival per clock
# ---------------------------------------------------------------------------

# The mean SS arrival at the clock's register pins; the held pins are off
# their nets and have none.
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e5} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count} {
    set nominal($name) [expr {$total / $count}]
    puts [format "Nominal %-10s %7.1f ps over %d register pins" $name $nominal($name) $count]
  }
}

build_chains pin 6

set report [open $::env(OUT_DIR)/reports/4_cts_offsets.txt w]
puts $report [format "%-48s %-5s %5s %-9s %8s %8s %8s %6s" "first pin" kind pins clock intent target achieved chain]
foreach index [lsort -integer [array names offset_plan]] {
  lassign $offset_plan($index) clock intent target center_x center_y candidates members
  set first [lindex $members 0]
  puts $report [format "%-48s %-5s %5d %-9s %8.1f %8.1f %8.1f %6d" \
    [string map {\\ {}} [[$first getInst] getName]]/[[$first getMTerm] getName] $offset_kind($index) \
    [llength $members] $clock $intent $target $offset_achieved($index) [llength $offset_chain($index)]]
}
close $report
puts [exec cat $::env(OUT_DIR)/reports/4_cts_offsets.txt]

# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------

# The kit's delay cells are barred with the other weak cells, but they give
# several times a buffer's delay for their area, so hold repair stays under
# its buffer limit.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
