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
        lappend nets [list $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [get_property $pin arrival_max_rise]]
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
# Branch balance
# ---------------------------------------------------------------------------

# Registers reached from a net through buffers only
proc branch_registers {net} {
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
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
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
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# A chain of buffers ahead of an input pin
set balance_master [$db findMaster $::env(CTS_OFFSET_BUFFER)]
proc delay_pin {iterm count} {
  global block balance_master
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set input [$iterm getNet]
  $iterm disconnect
  for {set link 0} {$link < $count} {incr link} {
    set buffer [odb::dbInst_create $block $balance_master balance_[$inst getName]_$link]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block balance_[$inst getName]_net_$link]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set input $output
  }
  $iterm connect $input
}

# Groups: the registers under each gate, and those on each leaf net of a
# tree that the builder made. Each group is delayed to the latest large
# group's mean, first at the leaves and then at the gates, since a leaf's
# delay also moves the gates on it.
set balance_delay [expr {$::env(CTS_OFFSET_BUFFER_DELAY) + 2}]
foreach pass {leaves gates} {
  estimate_parasitics -placement
  set groups {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$pass eq "gates" && [string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend groups [list [$inst findITerm CLK] [branch_registers $output]]
      }
    } elseif {$pass eq "leaves" && [string match BUF* $master] && [string match clkbuf_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      set pins {}
      foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && ![string match BUF* [[$load getMaster] getName]] \
            && ![string match ICG* [[$load getMaster] getName]] && ![[$load getMaster] isBlock]} {
          lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {[llength $pins]} {
        lappend groups [list [$inst findITerm A] $pins]
      }
    }
  }
  # The target is the mean below which 98% of a clock's registers lie, so
  # that a stray late group does not pull every other one after it.
  set measured {}
  set by_clock {}
  foreach group $groups {
    lassign $group root pins
    set clock [net_clock [$root getNet]]
    set mean  [mean_arrival $pins]
    lappend measured [list $root $clock $mean]
    if {$mean ne ""} {
      dict lappend by_clock $clock [list $mean [llength $pins]]
    }
  }
  set targets {}
  dict for {clock entries} $by_clock {
    set total 0
    foreach entry $entries {
      incr total [lindex $entry 1]
    }
    set count 0
    foreach entry [lsort -real -index 0 $entries] {
      lassign $entry mean size
      incr count $size
      dict set targets $clock $mean
      if {$count >= 0.98 * $total} {
        break
      }
    }
  }
  set inserted 0
  foreach entry $measured {
    lassign $entry root clock mean
    if {$mean eq "" || ![dict exists $targets $clock]} {
      continue
    }
    set count [expr {min(10, int(round(([dict get $targets $clock] - $mean) / $balance_delay)))}]
    if {$count > 0} {
      delay_pin $root $count
      incr inserted $count
    }
  }
  dict for {clock target} $targets {
    puts [format "Balance at the %s: %s to %.1f ps" $pass $clock $target]
  }
  puts "Balance at the $pass: [llength $groups] groups, $inserted buffers"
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
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count} {
    set nominal($name) [expr {$total / $count}]
    puts [format "Nominal %-10s %7.1f ps over %d register pins" $name $nominal($name) $count]
  }
}

# ---------------------------------------------------------------------------
# Clusters of held pins
# ---------------------------------------------------------------------------

# Pins on one net with one intent and within CTS_OFFSET_RADIUS share a
# driver chain.
set radius $::env(CTS_OFFSET_RADIUS)
set clusters {}
set remaining $::held_pins
while {[llength $remaining]} {
  lassign [lindex $remaining 0] seed_inst seed_pin seed_net seed_intent
  set seed [[$block findInst $seed_inst] findITerm $seed_pin]
  lassign [$seed getAvgXY] ok seed_x seed_y
  set members {}
  set others  {}
  foreach held $remaining {
    lassign $held inst pin net intent
    set iterm [[$block findInst $inst] findITerm $pin]
    lassign [$iterm getAvgXY] ok x y
    set distance [expr {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu)}]
    if {$net eq $seed_net && $intent == $seed_intent && $distance <= $radius} {
      lappend members $iterm
    } else {
      lappend others $held
    }
  }
  lappend clusters [list $seed_net $seed_intent $members]
  set remaining $others
}

# ---------------------------------------------------------------------------
# Driver chains
# ---------------------------------------------------------------------------

# Each cluster gets a chain of buffers from the tree net whose arrival,
# plus the chain, comes nearest the target. The chain's links are spread
# along the way from that net's driver to the cluster, at most a hop
# apart, so that neither the tree net nor any link drives a long wire;
# links beyond those the distance needs sit at the cluster. The chain is
# rebuilt with the measured error for a few rounds, each measured after
# legalisation.
set buffer_delay $::env(CTS_OFFSET_BUFFER_DELAY)
set wire_delay   $::env(CTS_OFFSET_WIRE_DELAY)
# Longest wire a link drives (um): the resizer's limit for clock nets is
# 151 um, and a link over 50 um of M5 and its load stays near the buffer
# delay above.
set hop 50.0
# Cluster data: clock, intent, target, centre, candidates, members, net
set index 0
foreach cluster $clusters {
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
  set offset_plan($index) [list $clock $intent [expr {$nominal($clock) + $intent}] \
    [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] \
    [tree_nets $root] $members $net_name]
  set offset_correction($index) 0.0
  set offset_chain($index) {}
  set offset_done($index) 0
  incr index
}

set small_master [$db findMaster $::env(CTS_OFFSET_BUFFER)]
set large_master [$db findMaster $::env(CTS_OFFSET_BUFFER_LARGE)]
for {set round 0} {$round < 6} {incr round} {
  foreach index [array names offset_plan] {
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

    # A gate's own output is used only where it has no tree, and no tree net
    # feeds more than CTS_OFFSET_FANOUT chains, so no driver is overloaded.
    # Where every net is at its limit, the limit is lifted.
    set best ""
    foreach limit [list $::env(CTS_OFFSET_FANOUT) 1000] {
      if {$best ne ""} {
        break
      }
      foreach candidate $candidates {
        lassign $candidate net x y arrival
        if {[llength $candidates] > 1 && [$net getName] eq $net_name} {
          continue
        }
        if {[info exists offset_load($net)] && $offset_load($net) >= $limit} {
          continue
        }
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        set hops  [expr {max(1, int(ceil($distance / $hop)))}]
        set base  [expr {$arrival + $wire_delay * $distance + $offset_correction($index)}]
        set count [expr {max($hops, min(8, round(($target - $base) / $buffer_delay)))}]
        set error [expr {abs($base + $count * $buffer_delay - $target) + 0.05 * $distance}]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $net $count $x $y $hops]
        }
      }
    }
    lassign $best error source count source_x source_y hops
    incr offset_load($source)
    set offset_source($index) $source
    set master [expr {[llength $members] > 8 || $hops > 1 ? $large_master : $small_master}]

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
  foreach index [array names offset_plan] {
    lassign $offset_plan($index) clock intent target center_x center_y candidates members
    set first [lindex $members 0]
    set pin [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]]
    set offset_achieved($index) [get_property $pin arrival_max_rise]
    set miss [expr {$offset_achieved($index) - $target}]
    if {abs($miss) <= $::env(CTS_OFFSET_TOLERANCE_PS)} {
      set offset_done($index) 1
    } else {
      set offset_correction($index) [expr {$offset_correction($index) + $miss}]
      incr open
    }
  }
  puts "Offset round $round: $open chains outside the tolerance"
  if {$open == 0} {
    break
  }
}

set report [open $::env(OUT_DIR)/reports/4_cts_offsets.txt w]
puts $report [format "%-48s %5s %-9s %8s %8s %8s %6s" "first pin" pins clock intent target achieved chain]
foreach index [lsort -integer [array names offset_plan]] {
  lassign $offset_plan($index) clock intent target center_x center_y candidates members
  set first [lindex $members 0]
  puts $report [format "%-48s %5d %-9s %8.1f %8.1f %8.1f %6d" \
    [string map {\\ {}} [[$first getInst] getName]]/[[$first getMTerm] getName] \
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
