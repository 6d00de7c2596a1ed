# ---------------------------------------------------------------------------
# cts_top_before.tcl: hold SRAM, lane and scheduled clock pins off the tree
# ---------------------------------------------------------------------------

package require csv

set block [ord::get_db_block]

# Nearest row position to a point. The legaliser moves a cell that starts
# off the rows (in a lane channel, or above the last row) by hundreds of
# microns, so new clock cells are put on a row first.
set ::site_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::site_rows [list [$box xMin] [$box xMax] [$box yMin] [[$row getSite] getWidth]]
}
set ::hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc nearest_site {x y} {
  set best ""
  foreach row $::site_rows {
    lassign $row left right bottom width
    set column [expr {min(max($x, $left), $right - 8 * $width)}]
    set column [expr {$left + ($column - $left) / $width * $width}]
    set blocked 0
    foreach box $::hard_blockages {
      lassign $box x0 y0 x1 y1
      if {$column >= $x0 && $column < $x1 && $bottom >= $y0 && $bottom < $y1} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    set distance [expr {abs($column - $x) + abs($bottom - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $column $bottom]
    }
  }
  return [lrange $best 1 2]
}


# Scheduled pins, from the offset table
set ::offset_groups {}
set offsets [open $::env(CTS_OFFSET_TABLE)]
while {[gets $offsets line] >= 0} {
  if {[string match "#*" $line] || [string match "pins,*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [csv::split $line] pattern clock ss_ps ff_ps reason
  # Brackets in the table are literal, as in the instance names
  set pattern [string map {[ \\[ ] \\]} $pattern]
  lappend ::offset_groups [list $pattern $clock $ss_ps]
}
close $offsets

# Root gates drive whole unit trees, so they take the strongest plain
# gate in LVT; the function is unchanged.
set strong_gate [[ord::get_db] findMaster $::env(CTS_ROOT_GATE)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_gate
  }
}

# ---------------------------------------------------------------------------
# Clock gate clones
# ---------------------------------------------------------------------------

# A root gate sits at the centre of loads that span the die, so a whole tree
# lies below it as well as above it, and its enable loses that subtree's
# delay. Each gate is cloned once per region of its loads, so that every
# clone drives only a local tree. Regions are columns of one bank pair and
# the three bands that the bank row divides the die into, since a region
# that spanned the row on R11 left leaves 92 um long (93 ps clock slew at
# TT).
set clone_width  80.0
set clone_minimum 16
set dbu [$block getDbUnitsPerMicron]
set bank_bottom 1e12
set bank_top    -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
    set bank_top    [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
proc clone_band {y} {
  global bank_bottom bank_top
  expr {$y < $bank_bottom ? 0 : ($y > $bank_top ? 2 : 1)}
}
set clone_count 0
set moved_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  # A gate that clocks an SRAM is never copied. The RTL comparison pairs
  # latches by name, and on R11 the copies that reached bank and FIFO clock
  # pins had no partner, which left 2,073 registers unproved.
  array unset region_loads
  set macro 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
    lassign [$iterm getAvgXY] ok x y
    set key [expr {int($x / ($clone_width * $dbu))}],[clone_band $y]
    lappend region_loads($key) $iterm
  }
  # Placement pulls such a gate towards its enable logic (240 um from its
  # pair of banks on the first build of these gates), so it is moved to the
  # centre of its clock pins.
  if {$macro} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    $gate setLocation {*}[nearest_site [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    incr moved_gates
    continue
  }
  if {[array size region_loads] < 2} {
    continue
  }

  # Small regions join a large one beside them in the same row
  # A small region joined to one a row away on R11 left a register 100 um
  # from its leaf buffer (117 ps clock slew at TT), so a region with no large
  # neighbour in its row keeps its own clone.
  set large {}
  foreach key [array names region_loads] {
    if {[llength $region_loads($key)] >= $clone_minimum} {
      lappend large $key
    }
  }
  foreach key [array names region_loads] {
    if {$key in $large} {
      continue
    }
    lassign [split $key ,] column row
    set neighbour ""
    foreach other $large {
      lassign [split $other ,] other_column other_row
      if {$other_row == $row && abs($other_column - $column) == 1} {
        set neighbour $other
      }
    }
    if {$neighbour eq ""} {
      lappend large $key
      continue
    }
    lappend region_loads($neighbour) {*}$region_loads($key)
    unset region_loads($key)
  }
  if {[llength $large] < 2} {
    continue
  }

  # The region nearest the gate keeps it; every other gets a clone at the
  # centre of its loads.
  lassign [$gate getLocation] gate_x gate_y
  set home ""
  foreach key $large {
    lassign [split $key ,] column row
    set distance [expr {abs(($column + 0.5) * $clone_width * $dbu - $gate_x) + 100 * $dbu * abs($row - [clone_band $gate_y])}]
    if {$home eq "" || $distance < [lindex $home 0]} {
      set home [list $distance $key]
    }
  }
  set index 0
  foreach key [lsort $large] {
    if {$key eq [lindex $home 1]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $region_loads($key) {
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $region_loads($key)]
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
    $clone setLocation {*}[nearest_site [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block [$output getName]_clone_$index]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $region_loads($key) {
      $iterm disconnect
      $iterm connect $clone_net
    }
    incr index
    incr clone_count
  }
  puts [format "Gate %s: %d clones" [$gate getName] $index]
}
puts "Clock gate clones: $clone_count, SRAM gates moved to their pins: $moved_gates"
if {$clone_count || $moved_gates} {
  detailed_placement
}

# Each lane's core clock pin is hung back early by the lane's own insertion
# (its slow view's latest clock tree path), so that the lane's registers
# line up with the top's.
set lane_insertion 0.0
set view [open [lindex $::env(EXTRA_LIBS_SS) 0]]
set text [read $view]
close $view
if {[regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text all value]} {
  set lane_insertion $value
}
puts [format "Lane core clock insertion from its view: %.1f ps" $lane_insertion]

# Every SRAM clock pin leaves the net, so the builder makes no macro tree.
# Pins with no offset rejoin the register tree at nominal afterwards.
# Clock gates leave it as well, and their own trees are built apart.
set ::held_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set macro  [expr {[$master isBlock] && [$master getName] ne "txs_lane"}]
  foreach iterm [$inst getITerms] {
    set pin  [[$iterm getMTerm] getName]
    if {$pin ni {CLK clk wclk rclk core_clk}} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]/$pin
    set net  [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    # Gates leave the tree too, and rejoin it where their own tree puts
    # their registers at nominal, so that no padding sits above a gate.
    if {[string match ICG* [$master getName]]} {
      lappend ::held_pins [list [$inst getName] $pin [$net getName] 0 gate]
      $iterm disconnect
      continue
    }
    set intent ""
    foreach group $::offset_groups {
      lassign $group pattern clock ss_ps
      if {[string match $pattern $name]} {
        set intent $ss_ps
      }
    }
    # The SRAM views call their clock pins signals
    if {$intent eq "" && $macro && $pin in {clk wclk rclk}} {
      set intent 0
    }
    if {$intent eq "" && [$master getName] eq "txs_lane" && $pin eq "core_clk"} {
      set intent [expr {-$lane_insertion}]
    }
    if {$intent eq ""} {
      continue
    }
    lappend ::held_pins [list [$inst getName] $pin [$net getName] $intent pin]
    $iterm disconnect
  }
}
puts "Held [llength $::held_pins] clock pins off the tree"

# ---------------------------------------------------------------------------
# Core clock trunk
# ---------------------------------------------------------------------------

# The bank row fills the middle of the die, so a tree over the whole die
# puts its branch points on the SRAMs, and legalisation throws its buffers
# to the row's edges. The core clock is instead split by band: a root
# buffer at the top of the lane channel drives the write band's tree and a
# trunk up through the bank pair gap nearest the port to the bands above.
# Each band's tree is then built on its own net.
set db     [ord::get_db]
set trunk_master [$db findMaster $::env(CTS_ROOT_BUFFER)]
set row_bottom 1e9
set row_top    -1e9
set lane_top   -1e9
set bank_spans {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set box  [$inst getBBox]
  if {$name eq "fakeram7_256x256"} {
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top    [expr {max($row_top, [$box yMax])}]
    lappend bank_spans [list [$box xMin] [$box xMax]]
  } elseif {$name eq "txs_lane"} {
    set lane_top [expr {max($lane_top, [$box yMax])}]
  }
}

set port [$block findBTerm core_clk]
lassign [$port getFirstPinLocation] ok port_x port_y

# Gaps between the banks that span the row
set gaps {}
set edge 0
foreach span [lsort -integer -index 0 $bank_spans] {
  lassign $span left right
  if {$left - $edge >= 2 * $dbu} {
    lappend gaps [expr {($edge + $left) / 2}]
  }
  set edge [expr {max($edge, $right)}]
}
set gap_x [lindex $gaps 0]
foreach gap $gaps {
  if {abs($gap - $port_x) < abs($gap_x - $port_x)} {
    set gap_x $gap
  }
}

# Supply straps on M5
set ::power_straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend ::power_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}

# A trunk buffer at the end of a rail that one strap feeds from the far
# side dropped 15 mV on R11, so each one is centred on the nearest strap
# within 20 um that has a cell row under it.
proc strap_x {x y} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set best  $x
  set reach [expr {20 * $dbu}]
  foreach strap $::power_straps {
    lassign $strap strap_x bottom top
    if {$y < $bottom || $y > $top || abs($strap_x - $x) >= $reach} {
      continue
    }
    if {abs([lindex [nearest_site $strap_x $y] 0] - $strap_x) > $dbu / 5} {
      continue
    }
    set reach [expr {abs($strap_x - $x)}]
    set best  $strap_x
  }
  return $best
}

set ::trunk_places {}
proc trunk_buffer {name x y input} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  set width [[$inst getMaster] getWidth]
  set x [expr {[strap_x $x $y] - $width / 2}]
  set place [nearest_site [expr {int($x)}] [expr {int($y)}]]
  $inst setLocation {*}$place
  lappend ::trunk_places [list $name $place]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Loads of the port by band
set port_net [$port getNet]
set lower {}
set upper {}
set middle [expr {($row_bottom + $row_top) / 2}]
foreach iterm [$port_net getITerms] {
  lassign [$iterm getAvgXY] ok x y
  if {$y < $middle} {
    lappend lower $iterm
  } else {
    lappend upper $iterm
  }
}
foreach iterm [concat $lower $upper] {
  $iterm disconnect
}

# Root and the two bands
set root_net    [trunk_buffer clock_trunk_root $port_x [expr {$lane_top + 2 * $dbu}] $port_net]
set lower_net   [trunk_buffer clock_trunk_lower $port_x [expr {$row_bottom - 12 * $dbu}] $root_net]
set link_net    $root_net
set links [expr {max(1, int(ceil(($row_top - $row_bottom) / (45.0 * $dbu))))}]
for {set link 0} {$link < $links} {incr link} {
  set y [expr {$row_bottom + ($link + 0.5) * ($row_top - $row_bottom) / $links}]
  set link_net [trunk_buffer clock_trunk_link_$link $gap_x $y $link_net]
}
set upper_net [trunk_buffer clock_trunk_upper $gap_x [expr {$row_top + 12 * $dbu}] $link_net]

# The gates of the bank pairs at the row's ends found only the write band's
# late leaves in reach, 200 um and more from the trunk, and came out 85 to
# 90 ps after their target at the tree stage (R18), which put banks 0, 1, 14
# and 15 up to 48 ps past their offset at sign-off. A spine of trunk buffers
# runs from the root along the write band to the pin channel of each end
# pair, a buffer every CTS_ROW_SPINE_HOP um. It has no loads of its own: the
# gates find their taps on it after the trees are built, and the bank pins'
# chains below each gate take up what arrives early.
if {$::env(CTS_ROW_SPINE_HOP) > 0} {
  set spine_y [expr {$row_bottom - 12 * $dbu}]
  set spans   [lsort -integer -index 0 $bank_spans]
  set west_x  [expr {([lindex $spans 0 1] + [lindex $spans 1 0]) / 2}]
  set east_x  [expr {([lindex $spans end-1 1] + [lindex $spans end 0]) / 2}]
  foreach side {west east} end_x [list $west_x $east_x] {
    set span  [expr {abs($end_x - $port_x)}]
    set count [expr {max(1, int(ceil($span / ($::env(CTS_ROW_SPINE_HOP) * $dbu))))}]
    set spine_net $root_net
    for {set link 1} {$link <= $count} {incr link} {
      set x [expr {$port_x + ($end_x - $port_x) * $link / double($count)}]
      set spine_net [trunk_buffer clock_trunk_${side}_$link $x $spine_y $spine_net]
    }
    puts [format "Core clock spine %s: %d buffers to %.1f um" $side $count [expr {$end_x / double($dbu)}]]
  }
}
foreach iterm $lower {
  $iterm connect $lower_net
}
foreach iterm $upper {
  $iterm connect $upper_net
}
detailed_placement
puts [format "Core clock trunk: %d loads below the bank row, %d above, gap at %.1f um" \
  [llength $lower] [llength $upper] [expr {$gap_x / double($dbu)}]]

# The builder makes a tree on each band's net, on eth_clk and on each gate's
# output. Gated branches are not padded to the slowest one, which put every
# register 200 to 300 ps late; the tree stage balances them afterwards.
# The eth clock port on the north edge gets a root buffer of its own there.
set eth_port [$block findBTerm eth_clk]
lassign [$eth_port getFirstPinLocation] ok eth_x eth_y
set eth_net  [$eth_port getNet]
set eth_loads {}
foreach iterm [$eth_net getITerms] {
  lappend eth_loads $iterm
  $iterm disconnect
}
set eth_root [trunk_buffer clock_trunk_eth $eth_x [expr {$eth_y - 4 * $dbu}] $eth_net]

# The configuration registers lie 150 to 200 um west of the port, most of
# them behind gates, and were the eth tree's latest sinks on R11 (445 ps
# against 296 ps at the egress). Registers and held gates more than 100 um
# west of the port get a trunk of their own, with a buffer every 60 um along
# the path down to their centre: the registers get a tree below it, and the
# gates find their taps on it.
set far_loads  {}
set far_count 0
set far_points {}
foreach iterm $eth_loads {
  lassign [$iterm getAvgXY] ok x y
  if {$x < $eth_x - 100 * $dbu} {
    lappend far_loads $iterm
    incr far_count
    lappend far_points [list $x $y]
  } else {
    $iterm connect $eth_root
  }
}
foreach held $::held_pins {
  lassign $held inst pin net intent kind
  if {$kind ne "gate" || $net ne [$eth_net getName]} {
    continue
  }
  lassign [[[$block findInst $inst] findITerm $pin] getAvgXY] ok x y
  if {$x < $eth_x - 100 * $dbu} {
    incr far_count
    lappend far_points [list $x $y]
  }
}
set eth_nets [list [$eth_root getName]]
# The trunk runs to the far item farthest from the port's row, not to their
# centre: on R19 the centre of the four far items fell on bank 0 at
# (47, 185) um, the trunk's end was legalised to (48, 226) um above the bank
# row, and the decoder's gate clones below the row, at (17, 135) and
# (20, 134) um, took chains of three links and 97 ps from it, which put the
# decoder's registers at 378.5 ps at SS (350 allowed). Each register joins
# the trunk buffer nearest it, and the gates find their taps along the
# trunk.
if {$far_count} {
  set start_y [expr {$eth_y - 4 * $dbu}]
  lassign [lindex $far_points 0] far_x far_y
  foreach point $far_points {
    lassign $point x y
    if {abs($start_y - $y) > abs($start_y - $far_y) || (abs($start_y - $y) == abs($start_y - $far_y) && $x < $far_x)} {
      set far_x $x
      set far_y $y
    }
  }
  set across  [expr {$eth_x - $far_x}]
  set down    [expr {$start_y - $far_y}]
  set stages  [expr {max(1, int(ceil(($across + abs($down)) / (60.0 * $dbu))))}]
  # The trunk hangs on the port's own net, beside the root buffer: hung on
  # the root, the builder's tree put two levels above its first buffer, and
  # the decoder's gate clones at its end came out 50 ps past their target
  # at the tree stage.
  set far_net $eth_net
  set far_stages {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set travel [expr {($across + abs($down)) * $stage / double($stages)}]
    if {$travel <= $across} {
      set x [expr {$eth_x - $travel}]
      set y $start_y
    } else {
      set x $far_x
      set y [expr {$start_y - ($travel - $across) * ($down < 0 ? -1 : 1)}]
    }
    set far_net [trunk_buffer clock_trunk_eth_west_$stage $x $y $far_net]
    lappend far_stages [list $far_net $x $y]
  }
  set far_used {}
  foreach iterm $far_loads {
    lassign [$iterm getAvgXY] ok x y
    set best ""
    foreach stage $far_stages {
      lassign $stage net sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    $iterm connect [lindex $best 1]
    dict set far_used [[lindex $best 1] getName] 1
  }
  foreach name [dict keys $far_used] {
    lappend eth_nets $name
  }
  puts [format "Eth clock trunk: %d registers and gates west, %d buffers to (%.1f, %.1f) um" $far_count $stages \
    [expr {$far_x / double($dbu)}] [expr {$far_y / double($dbu)}]]
}
detailed_placement

set ::cts_clock_nets [concat [list [$lower_net getName] [$upper_net getName]] $eth_nets]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
    lappend ::cts_clock_nets [$output getName]
  }
}
