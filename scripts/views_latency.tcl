# ---------------------------------------------------------------------------
# views_latency.tcl: register clock latencies under each clock port
# ---------------------------------------------------------------------------

# One level and corner, as its timing model is written: the same libraries,
# netlist, parasitics and SDC, with ::txs_timing_view set as in the model's
# session. The top is linked flat with the lane's netlist, so that the lanes'
# registers are timed as cells and not through the lane's view.

source $::env(FLOW_DIR)/scripts/libs.tcl

set level   $::env(LATENCY_LEVEL)
set corner  $::env(LATENCY_CORNER)
set out_dir $::env(LATENCY_OUT)
file mkdir $out_dir

# Kit noise: arcs the FF views lack and duplicate SRAM libraries
sta::suppress_msg 1111 1140 1212

foreach lib [concat [corner_libs $corner $vt_all] $macro_libs] {
  read_liberty $lib
}

# Names are read with the SPEF's own divider
proc read_parasitics {spef args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef {*}$args $spef
  sta::set_path_divider /
}

read_verilog $::env(LANE_NETLIST)
if {$level eq "txs"} {
  read_verilog $::env(TOP_NETLIST)
  link_design txs
  if {[llength [get_cells u_lane*]] != 8} {
    error "expected 8 lane instances, found [llength [get_cells u_lane*]]"
  }
  # Nets that cross a lane's boundary take one network from both sides
  set flat_spef $out_dir/flat.spef
  exec python3 [file join [file dirname [info script]] flat_spef.py] --top $::env(TOP_SPEF) \
    --lane $::env(LANE_SPEF) --out $flat_spef 2>@ stdout
  read_parasitics $flat_spef
  file delete $flat_spef
} elseif {$level eq "txs_lane"} {
  link_design txs_lane
  read_parasitics $::env(LANE_SPEF)
} else {
  error "unknown level '$level'"
}

set ::txs_timing_view  1
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)

# ---------------------------------------------------------------------------
# Latencies
# ---------------------------------------------------------------------------

# Every register clock pin (SRAM clock pins included, clock gates not), by
# the one clock that reaches it. A pin's arrival less its clock's edge time
# is its latency, with the SDC's early derate on the earliest and its late
# derate on the latest; the clocks have no source latency here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      dict lappend clock_ports [get_name $clock] [get_full_name $source]
    }
  }
}

set figures {}
set counts {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks, whose latencies one arrival cannot tell apart"
  }
  set clock [lindex $clocks 0]
  set name [get_name $clock]
  foreach edge {rise fall} time [$clock waveform] {
    set time [sta::time_sta_ui $time]
    foreach side {min max} {
      set arrival [get_property $pin arrival_${side}_$edge]
      if {![string is double -strict $arrival]} {
        error "[get_full_name $pin]: no $side $edge arrival ('$arrival')"
      }
      set latency [expr {$arrival - $time}]
      set key [list $name $edge $side]
      if {![dict exists $figures {*}$key] ||
          ($side eq "min" && $latency < [lindex [dict get $figures {*}$key] 0]) ||
          ($side eq "max" && $latency > [lindex [dict get $figures {*}$key] 0])} {
        dict set figures {*}$key [list $latency [get_full_name $pin]]
      }
    }
  }
  dict incr counts $name
}

set file [open $out_dir/latencies.tsv w]
puts $file "port\tclock\tedge\tside\tlatency\tpin\tregisters"
dict for {clock ports} $clock_ports {
  foreach port $ports {
    foreach edge {rise fall} {
      foreach side {min max} {
        if {![dict exists $figures $clock $edge $side]} {
          error "clock $clock reaches no register"
        }
        lassign [dict get $figures $clock $edge $side] latency pin
        puts $file [join [list $port $clock $edge $side $latency $pin [dict get $counts $clock]] \t]
      }
    }
  }
}
close $file
puts "Register clock pins without a clock: $unclocked"

set inputs [open $out_dir/inputs.txt w]
foreach name {LATENCY_LEVEL LATENCY_CORNER TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF LATENCY_SDC} {
  puts $inputs "$name\t[expr {[info exists ::env($name)] ? $::env($name) : {-}}]"
}
close $inputs
