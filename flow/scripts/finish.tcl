# ---------------------------------------------------------------------------
# finish.tcl: fill, supply connections and final database
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_design $out_dir/$::env(ROUTED_STAGE).odb

# Decaps first, then plain fillers, each in the implant flavour of its
# neighbours, in what is left of every row.
set fillers {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
