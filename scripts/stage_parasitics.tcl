# ---------------------------------------------------------------------------
# stage_parasitics.tcl: netlist and estimated SPEF of an unrouted stage
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/libs.tcl

set_thread_count $::env(THREADS)
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir/parasitics

read_db $::env(STAGE_DATABASE)
foreach lib [concat [corner_libs SS $vt_all] $macro_libs] {
  read_liberty $lib
}
foreach lib $::env(EXTRA_LIBS_SS) {
  read_liberty $lib
}

# Same wire model as the flow: the platform's layers, clock nets on M5
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)

# Estimates stand for both corners, since the wire model has one corner.
if {$::env(STAGE_ESTIMATE) eq "global_routing"} {
  read_guides $::env(STAGE_GUIDES)
  estimate_parasitics -global_routing -spef_file $out_dir/parasitics/SS.spef
} else {
  estimate_parasitics -placement -spef_file $out_dir/parasitics/SS.spef
}
if {![file exists $out_dir/parasitics/SS.spef] || [file size $out_dir/parasitics/SS.spef] == 0} {
  error "no SPEF written from $::env(STAGE_DATABASE)"
}
file copy -force $out_dir/parasitics/SS.spef $out_dir/parasitics/FF.spef
write_verilog $out_dir/final.v
