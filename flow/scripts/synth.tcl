# ---------------------------------------------------------------------------
# synth.tcl: Yosys synthesis to ASAP7 cells
# ---------------------------------------------------------------------------

yosys -import
source $::env(FLOW_DIR)/scripts/libs.tcl

set out_dir  $::env(OUT_DIR)
set vts      $::env(SYNTH_VT)
set libs     [corner_libs SS $vts]
set seq_lib  [lindex [corner_libs SS [lindex $vts 0]] 3]

# ---------------------------------------------------------------------------
# Read
# ---------------------------------------------------------------------------

foreach lib [concat [corner_libs SS $vt_all] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --ignore-assertions --threads $::env(THREADS) --top $::env(DESIGN)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $::env(DESIGN)

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

# The kit's adder map gives ripple chains of FAx1, so adders stay generic
# and ABC maps them for delay.
synth -top $::env(DESIGN) -flatten -noabc
opt -purge

# Flops take the names of the registers they drive, so reports and
# constraints can find them.
yosys rename -wire -move-to-cell {t:$_*DFF*}

# ---------------------------------------------------------------------------
# Flops and logic
# ---------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Flops go to DFFHQN, whose SDFH twin the scan swap puts in later.
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constr "set_load 3.898"
close $constr

set abc_libs {}
foreach lib $libs {
  lappend abc_libs -liberty $lib
}
setundef -zero
abc -D $::env(SYNTH_PERIOD_PS) -constr $constr_file {*}$abc_libs {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

tee -o $out_dir/reports/synth_check.txt check -assert
set stat_libs {}
foreach lib [concat [corner_libs SS $vt_all] $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
