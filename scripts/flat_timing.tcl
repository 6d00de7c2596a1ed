# ---------------------------------------------------------------------------
# flat_timing.tcl: both levels linked flat, one corner and mode
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/libs.tcl

set corner   $::env(FLAT_CORNER)
set out_dir  $::env(FLAT_OUT)
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Libraries of one corner
# ---------------------------------------------------------------------------

# Kit noise: arcs the FF views lack and duplicate SRAM libraries
sta::suppress_msg 1111 1140 1212

foreach lib [concat [corner_libs $corner $vt_all] $macro_libs] {
  read_liberty $lib
}

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------

# The lane's Liberty view is not read, so every txs_lane instance links to
# the lane's own netlist.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design txs

set lanes [get_cells u_lane*]
if {[llength $lanes] != 8} {
  error "expected 8 lane instances, found [llength $lanes]"
}

# Names are read with the SPEF's own divider
proc read_parasitics {spef args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# Nets that cross a lane's boundary take one network from both sides
if {$::env(LANE_SPEF) ne "none" && $::env(TOP_SPEF) ne "none"} {
  set flat_spef $out_dir/flat.spef
  exec python3 [file join [file dirname [info script]] flat_spef.py] --top $::env(TOP_SPEF) \
    --lane $::env(LANE_SPEF) --out $flat_spef 2>@ stdout
  read_parasitics $flat_spef
  file delete $flat_spef
} elseif {$::env(LANE_SPEF) ne "none"} {
  foreach lane $lanes {
    read_parasitics $::env(LANE_SPEF) -path [get_full_name $lane]
  }
} elseif {$::env(TOP_SPEF) ne "none"} {
  read_parasitics $::env(TOP_SPEF)
}

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------

# The SDC is read from the project root, where its source and helper paths
# resolve.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_EXTRA_TCL) ne ""} {
  source $::env(FLAT_EXTRA_TCL)
}

set inputs [open $out_dir/inputs.txt w]
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF FLAT_SDC FLAT_EXTRA_TCL CLOCK_TREE_BUILT} {
  puts $inputs "$name\t$::env($name)"
}
close $inputs

# ---------------------------------------------------------------------------
# Slack per capture clock
# ---------------------------------------------------------------------------

set figures [open $out_dir/timing.tsv w]
puts $figures "check\tclock\tendpoints\tworst\ttotal\tfailing"

foreach check {setup hold} side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set per_clock {}
  set by_slack {}
  foreach end $ends {
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $end slack]
    lappend by_slack [list $slack $end]
    if {![dict exists $per_clock $clock]} {
      dict set per_clock $clock [list 0 $slack 0.0 0]
    }
    lassign [dict get $per_clock $clock] count worst total failing
    incr count
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set per_clock $clock [list $count $worst $total $failing]
  }
  dict for {clock values} $per_clock {
    puts $figures "$check\t$clock\t[join $values \t]"
  }

  # Worst three paths of the check. A new search frees the path ends, so
  # their endpoints are taken first.
  set endpoints [lmap pair [lrange [lsort -real -index 0 $by_slack] 0 2] {
    get_property [lindex $pair 1] endpoint
  }]
  sta::redirect_file_begin $out_dir/paths_$check.txt
  foreach endpoint $endpoints {
    report_checks -path_delay $side -to $endpoint -format full_clock_expanded -fields {slew cap} -digits 1
  }
  sta::redirect_file_end
}
close $figures

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

set clock_dump_dir $out_dir
source [file join [file dirname [info script]] clock_dump.tcl]
