# ---------------------------------------------------------------------------
# scan_swap.tcl: replace DFFHQN flops by their SDFH scan twins
# ---------------------------------------------------------------------------

# The kit has no scan_replace that works, and SDFH has two more pins than
# DFFHQN, so swapMaster refuses it. Each flop is rebuilt under its own name
# with its nets, and scan enable is joined here. Scan in is stitched after
# global placement, by location.

set block        [ord::get_db_block]
set db           [ord::get_db]
set scan_en_net  [[$block findBTerm scan_en] getNet]
set swapped      0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name        [$inst getName]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

puts "scan_swap: $swapped flops replaced by SDFH"
