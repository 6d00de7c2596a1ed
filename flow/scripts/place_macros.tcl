# ---------------------------------------------------------------------------
# place_macros.tcl: macro placement stage
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_design $out_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Macros of one master, ordered by the first index in their instance names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set index 0
      regexp {(\d+)} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Rows narrower than 14 um beside a macro get no tap cells, so every such gap
# between macros, or between a macro and the core edge, is blocked.
proc block_narrow_gaps {min_gap} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set limit [expr {round($min_gap * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set gaps {}
  foreach left $boxes {
    lassign $left x0 y0 x1 y1
    set right_edge [$core xMax]
    foreach other $boxes {
      lassign $other u0 v0 u1 v1
      if {$u0 >= $x1 && $v0 < $y1 && $v1 > $y0 && $u0 < $right_edge} {
        set right_edge $u0
      }
    }
    if {$right_edge > $x1 && $right_edge - $x1 < $limit} {
      dict set gaps [list $x1 $y0 $right_edge $y1] 1
    }
    set left_edge [$core xMin]
    foreach other $boxes {
      lassign $other u0 v0 u1 v1
      if {$u1 <= $x0 && $v0 < $y1 && $v1 > $y0 && $u1 > $left_edge} {
        set left_edge $u1
      }
    }
    if {$x0 > $left_edge && $x0 - $left_edge < $limit} {
      dict set gaps [list $left_edge $y0 $x0 $y1] 1
    }
  }
  foreach gap [dict keys $gaps] {
    odb::dbBlockage_create $block {*}$gap
  }
  puts "place_macros: [dict size $gaps] narrow gaps blocked"
}

# Halo around every macro, matching the rows that tapcell cuts
proc block_halos {halo} {
  set block [ord::get_db_block]
  set width [expr {round($halo * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      odb::dbBlockage_create $block \
        [expr {[$box xMin] - $width}] [expr {[$box yMin] - $width}] \
        [expr {[$box xMax] + $width}] [expr {[$box yMax] + $width}]
    }
  }
}

if {$::env(MACRO_SCRIPT) ne ""} {
  source $::env(MACRO_SCRIPT)
  block_halos $::env(MACRO_HALO)
  block_narrow_gaps [expr {14.0 + 2 * $::env(MACRO_HALO)}]
}

write_db $out_dir/2_2_macros.odb
