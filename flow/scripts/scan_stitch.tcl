# ---------------------------------------------------------------------------
# scan_stitch.tcl: scan chains by clock domain and location
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------------------
# Flops by domain
# ---------------------------------------------------------------------------

set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend by_clock $clock $inst
}
dict for {clock flops} $by_clock {
  puts "scan_stitch: [llength $flops] flops on '$clock'"
}
if {[dict exists $by_clock ""]} {
  error "scan_stitch: [llength [dict get $by_clock {}]] scan flops with no clock port"
}

# Chains that take only the flops matching a pattern are filled first.
set chains {}
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] index clock pattern
  dict set chains $index [list $clock $pattern {}]
}
dict for {index chain} $chains {
  lassign $chain clock pattern
  if {$pattern eq ""} {
    continue
  }
  set taken {}
  set rest  {}
  foreach inst [dict get $by_clock $clock] {
    if {[string match $pattern [$inst getName]]} {
      lappend taken $inst
    } else {
      lappend rest $inst
    }
  }
  # A chain's last flop drives its scan_out port, so sign-off judges its
  # clock among the port registers. The flops that such a pattern takes
  # carry a scheduled clock offset (the next-read loop, 62 ps early on R14,
  # failed core_clk port skew), so the chain ends on the unscheduled flop
  # of its clock nearest to the pattern's flops.
  if {[llength $taken]} {
    set sum_x 0
    set sum_y 0
    foreach inst $taken {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set cx [expr {$sum_x / [llength $taken]}]
    set cy [expr {$sum_y / [llength $taken]}]
    set best ""
    set best_distance 0
    foreach inst $rest {
      if {[string match *sync_stage* [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "scan_stitch: no unscheduled flop on $clock to end chain $index"
    }
    lappend taken $best
    set rest [lsearch -all -inline -not -exact $rest $best]
    puts "scan_stitch: chain $index ends on [$best getName]"
  }
  dict set by_clock $clock $rest
  dict set chains $index [list $clock $pattern $taken]
}

# The other chains of a clock split its flops into vertical strips, west
# to east, and run through each strip in rows of 5 um, boustrophedon.
proc order_strip {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / 5000}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $ordered {lindex $entry 2}]
}

dict for {clock flops} $by_clock {
  set indices {}
  dict for {index chain} $chains {
    if {[lindex $chain 0] eq $clock && [lindex $chain 1] eq ""} {
      lappend indices $index
    }
  }
  if {[llength $flops] && ![llength $indices]} {
    error "scan_stitch: no chain for the flops on $clock"
  }
  set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set count [llength $indices]
  set size  [expr {([llength $by_x] + $count - 1) / max($count, 1)}]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $by_x [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    dict set chains [lindex $indices $k] [list $clock "" [order_strip $strip]]
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

# A chain must not end on a synchronizer's first stage, so synchronizer
# flops go to the head of their chain.
dict for {index chain} $chains {
  lassign $chain clock pattern flops
  set head {}
  set tail {}
  foreach inst $flops {
    if {[string match *sync_stage* [$inst getName]]} {
      lappend head $inst
    } else {
      lappend tail $inst
    }
  }
  set flops [concat $head $tail]

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$qn getNet]
  }

  set out [$block findBTerm "scan_out\[$index\]"]
  $out disconnect
  $out connect $previous
  puts "scan_stitch: chain $index on $clock holds [llength $flops] flops"
}
