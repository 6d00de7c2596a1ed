# ---------------------------------------------------------------------------
# pdn.tcl: power grid stage
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_design $out_dir/2_4_tapcell.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(PDN_SCRIPT)
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/2_5_pdn.odb
