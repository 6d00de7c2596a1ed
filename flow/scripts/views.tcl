# ---------------------------------------------------------------------------
# views.tcl: hand-off views of a routed level
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/libs.tcl

set_thread_count $::env(THREADS)
set design  $::env(VIEWS_DESIGN)
set task    $::env(VIEWS_TASK)
set out_dir $::env(VIEWS_OUT)
file mkdir $out_dir

read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]

# Every file is written under a temporary name and renamed once complete,
# so a failed session leaves no view that make would take as built.
proc finish {path} {
  file rename -force $path.part $path
  file mtime $path [clock seconds]
  puts "Wrote $path"
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The abstract's obstructions cover the core only, which left the strips
# between core and outline open to the router above, where its wires shorted
# with the block's own. Each routing layer's obstruction is therefore widened
# to the outline. The pins on the edges stay reachable, as the obstruction
# already reached them.
proc widen_obstructions {lines outline} {
  set rect [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$outline]
  set result {}
  set in_obs 0
  set layer ""
  set widened {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS   { set in_obs 1 }
      END   { set in_obs 0 }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$in_obs && [regexp {^M[0-9]+$} $layer]} {
          if {$layer in $widened} {
            continue
          }
          lappend widened $layer
          set line $rect
        }
      }
    }
    lappend result $line
  }
  return $result
}

# Outline, one pin for every signal port, supply pins with shapes on a
# routing layer, and an obstruction on every routing layer the block uses.
proc check_abstract {lines block outline max_layer} {
  set errors {}
  set pins {}
  set obstructions {}
  set size ""
  set pin ""
  set use ""
  set in_obs 0
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
      PIN  { set pin [lindex $words 1] }
      USE  { if {$pin ne ""} { dict set pins $pin use [lindex $words 1] } }
      OBS  { set in_obs 1 }
      LAYER {
        set layer [lindex $words 1]
        if {$pin ne "" && [regexp {^M[0-9]+$} $layer]} {
          dict set pins $pin layer $layer
        }
      }
      RECT {
        if {$in_obs} {
          lappend obstructions $layer
        } elseif {$pin ne ""} {
          set count [expr {[dict exists $pins $pin shapes] ? [dict get $pins $pin shapes] : 0}]
          dict set pins $pin shapes [incr count]
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        } elseif {$in_obs} {
          set in_obs 0
        }
      }
    }
  }

  lassign $outline x0 y0 x1 y1
  set width  [format %.3f [expr {$x1 - $x0}]]
  set height [format %.3f [expr {$y1 - $y0}]]
  if {[llength $size] != 2 || abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
    lappend errors "SIZE '$size' is not the outline $width x $height"
  }

  foreach {supply use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $supply]} {
      lappend errors "no supply pin $supply"
      continue
    }
    set fields [dict get $pins $supply]
    if {![dict exists $fields use] || [dict get $fields use] ne $use} {
      lappend errors "$supply is not USE $use"
    }
    if {![dict exists $fields layer] || ![dict exists $fields shapes]} {
      lappend errors "$supply has no shape on a routing layer"
    } else {
      puts "$supply: [dict get $fields shapes] shapes, top layer [dict get $fields layer]"
    }
  }

  set missing {}
  set ports 0
  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    if {![dict exists $pins [$term getName]]} {
      lappend missing [$term getName]
    }
  }
  if {[llength $missing]} {
    lappend errors "[llength $missing] ports without a pin, first [lindex $missing 0]"
  }
  puts "Signal pins: [expr {$ports - [llength $missing]}] of $ports ports"

  set top [string range $max_layer 1 end]
  for {set index 1} {$index <= $top} {incr index} {
    if {"M$index" ni $obstructions} {
      lappend errors "no obstruction on M$index"
    }
  }
  return $errors
}

if {$task eq "lef"} {
  set lef $out_dir/$design.lef
  set source $::env(VIEWS_LEF_SOURCE)
  if {$source ne ""} {
    set text [open $source]
    set lines [split [read $text] "\n"]
    close $text
    puts "Abstract taken from $source"
  } else {
    write_abstract_lef -bloat_occupied_layers $lef.raw
    set text [open $lef.raw]
    set lines [widen_obstructions [split [read $text] "\n"] $outline]
    close $text
    file delete $lef.raw
  }

  set errors [check_abstract $lines $block $outline $::env(MAX_LAYER)]
  if {[llength $errors]} {
    error "abstract of $design: [join $errors {; }]"
  }
  set file [open $lef.part w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  finish $lef
  exit
}

# ---------------------------------------------------------------------------
# Libraries and parasitics of one corner
# ---------------------------------------------------------------------------

# Kit noise: arcs the FF views lack and duplicate SRAM libraries
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# One corner a session: with two loaded, the fast model took the slow
# clock-to-output and hid hold misses at the top.
set corner $::env(VIEWS_CORNER)
set name   [string tolower $corner]
foreach lib [concat [corner_libs $corner $vt_all] $macro_libs $::env(VIEWS_BLOCK_LIBS)] {
  read_liberty $lib
}

# Sign-off's extraction of this same layout is taken where it exists, so
# the view and the sign-off timing see one set of parasitics.
set spef $out_dir/${design}_$name.spef
if {$task eq "sdc" && $::env(VIEWS_SPEF_SOURCE) eq ""} {
  error "the constraints are written with the views' own parasitics, and none were named"
}
if {$::env(VIEWS_SPEF_SOURCE) ne ""} {
  puts "Parasitics taken from $::env(VIEWS_SPEF_SOURCE)"
  read_spef $::env(VIEWS_SPEF_SOURCE)
} else {
  # The timer sees extracted values only once they are read back as SPEF.
  puts "Parasitics extracted here with the platform's rcx_patterns.rules"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef.part
  read_spef $spef.part
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

# A clock port's clock tree arcs give the earliest and latest arrival at the
# registers that the port clocks, below block views included. write_timing_model
# picks those registers by their latency with a block view's own clock tree
# arc (its min or max_clock_tree_path) added, but writes only the network
# delay up to the block's pin: where a block's register is the latest, the
# max arc falls short by the block's whole insertion, and a port that clocks
# only blocks gets the wire to their pins. It also writes the network delay
# without the session's derates. Both arcs of every clock port, for each
# edge, are therefore written from the session's own clock latencies, with
# the blocks' internal latency included and the SDC's early derate on the
# min arc and its late derate on the max, as sign-off times the registers.

# {port {rise|fall {min|max {latency pin}}}} of every clock whose source is a
# port, from report_clock_latency -include_internal_latency. The source
# latency is outside the block and is taken off.
proc clock_tree_latencies {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        dict lappend ports [get_name $clock] [get_full_name $source]
      }
    }
  }
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 4
  set text [sta::redirect_string_end]

  set figures {}
  set clock ""
  set edge ""
  set number {-?[0-9]+(?:\.[0-9]+)?}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "" || [regexp {^\s*min\s+max\s*$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set edge ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      if {$from ne $to} {
        error "clock $clock inverts between its port and a register ($from -> $to), which the clock tree arcs do not cover"
      }
      set edge $from
    } elseif {$clock eq "" || $edge eq ""} {
      error "clock latency report: '$line' lies outside a clock and edge"
    } elseif {[regexp "^\\s*($number)\\s+($number) (source latency|internal clock latency|latency)\$" $line -> min max what]} {
      dict set figures $clock $edge [lindex $what 0] [list $min $max]
    } elseif {[regexp "^(\\s*)($number)\\s+network latency (\\S+)\$" $line -> lead value pin]} {
      # The max column starts where the min column's figure would end
      set side [expr {[string length $lead] >= 8 ? "max" : "min"}]
      dict set figures $clock $edge pin $side $pin
    } elseif {[regexp "^\\s*($number) skew\$" $line]} {
      continue
    } else {
      error "clock latency report: '$line' is not understood"
    }
  }

  set latencies {}
  dict for {clock sources} $ports {
    foreach edge {rise fall} {
      foreach what {source latency} {
        if {![dict exists $figures $clock $edge $what]} {
          error "clock $clock: no $what figure for the $edge edge; it reaches no register"
        }
      }
      lassign [dict get $figures $clock $edge source] source_min source_max
      lassign [dict get $figures $clock $edge latency] latency_min latency_max
      foreach side {min max} latency [list [expr {$latency_min - $source_min}] [expr {$latency_max - $source_max}]] {
        set pin [expr {[dict exists $figures $clock $edge pin $side] ? [dict get $figures $clock $edge pin $side] : "unnamed"}]
        foreach port $sources {
          dict set latencies $port $edge $side [list $latency $pin]
        }
        puts [format "Clock tree %s %s %s: %.1f ps at %s" $clock $edge $side $latency $pin]
      }
    }
  }
  return $latencies
}

# Writes the latencies into the model's min and max_clock_tree_path arcs:
# cell_rise takes the rising edge, cell_fall the falling one. Every clock
# tree arc of the model must have its figure, and every figure its arc.
proc set_clock_tree_arcs {lib latencies} {
  set file [open $lib]
  set lines [split [read $file] "\n"]
  close $file

  set result {}
  set set_arcs {}
  set pin ""
  set type ""
  set edge ""
  set depth 0
  set pin_depth -1
  set timing_depth -1
  set number {-?[0-9]+(?:\.[0-9]+)?}
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
      set pin_depth $depth
    } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set type ""
      set timing_depth $depth
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> edge]} {
    } elseif {[regexp {^\s*values\s*\(\s*"[^"]*"\s*\)\s*;} $line] && $type in {min_clock_tree_path max_clock_tree_path}} {
      set side [string range $type 0 2]
      if {![dict exists $latencies $pin $edge $side]} {
        error "$lib: $type $edge arc of $pin has no clock latency figure"
      }
      lassign [dict get $latencies $pin $edge $side] latency where
      regsub {"[^"]*"} $line [format {"%.5f"} $latency] line
      dict set set_arcs $pin $edge $side $latency
      set edge ""
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$type ne "" && $depth <= $timing_depth} {
      set type ""
    }
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
      set pin_depth -1
    }
    lappend result $line
  }

  dict for {port edges} $latencies {
    foreach edge {rise fall} {
      foreach side {min max} {
        if {![dict exists $set_arcs $port $edge $side]} {
          error "$lib: clock port $port has no ${side}_clock_tree_path $edge arc to write"
        }
      }
    }
  }
  set file [open $lib w]
  puts -nonewline $file [join $result "\n"]
  close $file
  puts "Clock tree arcs written from the session's latencies: [dict size $latencies] clock ports"
}

# The SDC leaves out the clock ports' driving cell with ::txs_timing_view
# set, because write_timing_model would add its delay to every arc.
if {$task eq "model"} {
  set ::txs_timing_view  1
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)

  if {$::env(VIEWS_SPEF_SOURCE) ne ""} {
    file copy -force $::env(VIEWS_SPEF_SOURCE) $spef.part
  }
  finish $spef

  set lib $out_dir/${design}_$name.lib
  write_timing_model -library_name ${design}_$name -cell_name $design $lib.part
  set_clock_tree_arcs $lib.part [clock_tree_latencies]
  finish $lib
  exit
}

# ---------------------------------------------------------------------------
# Constraints of one mode
# ---------------------------------------------------------------------------

# Written as sign-off reads the mode on this layout: propagated clocks, the
# port budgets taken against the register nearest the mean clock arrival,
# and the drivers, loads and derates of the block alone.
if {$task eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set sdc $out_dir/[file tail $::env(VIEWS_SDC)]
  write_sdc -no_timestamp -digits 3 $sdc.written

  # write_sdc drops comments, so every exception of the source files is
  # listed first with the comment that gives its reason.
  set sources [list $::env(VIEWS_SDC) [file join [file dirname $::env(VIEWS_SDC)] ${design}_interface.tcl]]
  set header [list "# $design constraints as sign-off reads them on this layout, written by views.tcl" \
    "# from [join $sources { and }]." "#" "# Exceptions of the source files and their reasons:"]
  set exceptions 0
  foreach source $sources {
    set text [open $source]
    set reason {}
    foreach line [split [read $text] "\n"] {
      set line [string trim $line]
      if {[string match "#*" $line] && ![string match "# ---*" $line]} {
        lappend reason $line
      } elseif {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)} $line]} {
        if {![llength $reason]} {
          error "$source: '$line' has no written reason"
        }
        lappend header "#" {*}$reason "#   $line"
        incr exceptions
        set reason {}
      } else {
        set reason {}
      }
    }
    close $text
  }
  puts "Exceptions with reasons: $exceptions"

  set written [open $sdc.written]
  set file [open $sdc.part w]
  puts $file [join $header "\n"]
  puts -nonewline $file [read $written]
  close $written
  close $file
  file delete $sdc.written
  finish $sdc
  exit
}

error "unknown task '$task'"
