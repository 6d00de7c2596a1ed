# ---------------------------------------------------------------------------
# abstract.tcl: block's LEF and one-corner timing model
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/libs.tcl

set_thread_count $::env(THREADS)
set out_dir $::env(OUT_DIR)
set corner  $::env(ABSTRACT_CORNER)

set source $::env(ABSTRACT_SOURCE)

# The abstract's obstructions cover the core area only, so the strips
# between the core and the block's edge, where the block routes to its pins,
# were open to the top's router, and the top's wires shorted with the
# block's there. Each routing layer's obstruction is widened to the whole
# outline; the pins on the edges stay reachable, as the obstruction already
# reached them.
proc widen_obstructions {lef block} {
  set die  [$block getDieArea]
  set dbu  [$block getDbUnitsPerMicron]
  set rect [format "RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set in_obs 0
  set layer ""
  set widened {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "END"} {
      set in_obs 0
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$in_obs && [lindex $words 0] eq "RECT" && [regexp {^M[0-9]+$} $layer]} {
      if {$layer in $widened} {
        continue
      }
      lappend widened $layer
      set line "     $rect"
    }
    lappend out $line
  }
  if {[llength $widened] == 0} {
    error "widen_obstructions: no routing layer obstruction in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "Obstructions widened to the outline on [join $widened {, }]"
}
read_db $out_dir/$source.odb

# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
suppress_message STA 1212
foreach lib [concat [corner_libs $corner $vt_all] $macro_libs] {
  read_liberty $lib
}

# The clock ports' driving cell would be counted into every arc of the
# model, and the SDC leaves it out when ::txs_timing_view is set.
set ::txs_timing_view  1
set ::clock_tree_built [expr {$source ne "3_place"}]
read_sdc $::env(SDC_FILE)

# A routed block is extracted, a placed one estimated.
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
# The extracted values reach the timer only through a SPEF read back.
if {$source eq "6_final"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $out_dir/abstract_[string tolower $corner].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set name [string tolower $corner]
write_timing_model -library_name $::env(DESIGN)_$name -cell_name $::env(DESIGN) $out_dir/$::env(DESIGN)_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$::env(DESIGN).lef
  widen_obstructions $out_dir/$::env(DESIGN).lef [ord::get_db_block]
}
