# ---------------------------------------------------------------------------
# views_check.tcl: the top timed on the lane's view or flat
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/libs.tcl

set corner   $::env(CHECK_CORNER)
set out_dir  $::env(CHECK_OUT)
set lane_lib $::env(CHECK_LANE_LIB)
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ---------------------------------------------------------------------------

# Kit noise: arcs the FF views lack and duplicate SRAM libraries
sta::suppress_msg 1111 1140 1212

foreach lib [concat [corner_libs $corner $vt_all] $macro_libs $lane_lib] {
  read_liberty $lib
}

# With the lane's Liberty view read, every txs_lane instance links to it;
# without, to the lane's own netlist.
read_verilog $::env(TOP_NETLIST)
if {$lane_lib eq ""} {
  read_verilog $::env(LANE_NETLIST)
}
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

# Linked flat, nets that cross a lane's boundary take one network from both
# sides, as in flat timing
if {$lane_lib eq ""} {
  set flat_spef $out_dir/flat.spef
  exec python3 [file join [file dirname [info script]] flat_spef.py] --top $::env(TOP_SPEF) \
    --lane $::env(LANE_SPEF) --out $flat_spef 2>@ stdout
  read_parasitics $flat_spef
  file delete $flat_spef
} else {
  read_parasitics $::env(TOP_SPEF)
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_EXTRA_TCL) ne ""} {
  source $::env(CHECK_EXTRA_TCL)
}

set figures [open $out_dir/figures.tsv w]
puts $figures "kind\tname\tcheck\tslack\tarrival\tstartpoint\tendpoint"

# ---------------------------------------------------------------------------
# Parasitics annotation
# ---------------------------------------------------------------------------

# Linked flat, a net that crosses a lane pin has two SPEF networks, one in
# each level, and neither reaches the loads of the other. Its driver counts
# as partially annotated, and its wire delay beyond the pin is lost.
sta::redirect_file_begin $out_dir/annotation.txt
report_parasitic_annotation
sta::redirect_file_end
set file [open $out_dir/annotation.txt]
set text [read $file]
close $file
foreach {kind pattern} {unannotated {Found (\d+) unannotated drivers} partial {Found (\d+) partially unannotated drivers}} {
  if {![regexp $pattern $text -> count]} {
    set count none
  }
  puts $figures "annotation\t$kind\t-\t$count\t-\t-\t-"
}

# ---------------------------------------------------------------------------
# Worst slack per capture clock
# ---------------------------------------------------------------------------

foreach check {setup hold} side {max min} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $end slack]
    foreach name [list all $clock] {
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  dict for {name slack} $worst {
    puts $figures "worst\t$name\t$check\t$slack\t-\t-\t-"
  }
}

# ---------------------------------------------------------------------------
# Paths through lane pins
# ---------------------------------------------------------------------------

# The arrival is read at the lane pin in the view. Linked flat, the pin is
# hierarchical and on no path, so the arrival is read at the lane's cell
# next to it: the first inside the lane for an input, the last for an output.
sta::redirect_file_begin $out_dir/paths_pins.txt
foreach name $::env(CHECK_PINS) {
  set pin [get_pins $name]
  set lane [file dirname $name]
  set output [expr {[get_property $pin direction] eq "output"}]
  foreach check {setup hold} side {max min} {
    set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts $figures "pin\t$name\t$check\tnone\tnone\t-\t-"
      continue
    }
    set end [lindex $ends 0]
    set arrival none
    foreach point [get_property $end points] {
      set point_pin [get_full_name [get_property $point pin]]
      if {$point_pin eq $name || ($lane_lib eq "" && [string match $lane/* $point_pin])} {
        set arrival [get_property $point arrival]
        if {!$output || $point_pin eq $name} {
          break
        }
      }
    }
    puts $figures [join [list pin $name $check [get_property $end slack] $arrival \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
    report_checks -through $pin -path_delay $side -format full_clock_expanded -digits 1
  }
}
sta::redirect_file_end
close $figures

set inputs [open $out_dir/inputs.txt w]
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF CHECK_LANE_LIB CHECK_SDC CHECK_EXTRA_TCL CHECK_CORNER} {
  puts $inputs "$name\t$::env($name)"
}
close $inputs
