# ---------------------------------------------------------------------------
# synth.tcl: Yosys synthesis to ASAP7 cells
# ---------------------------------------------------------------------------

yosys -import
source $::env(FLOW_DIR)/scripts/libs.tcl

set out_dir  $::env(OUT_DIR)
set vts      $::env(SYNTH_VT)
set libs     [corner_libs SS $vts]
set seq_lib  [lindex [corner_libs SS [lindex $vts 0]] 3]

# The names of the selected objects, one per element, without the module.
proc select_list {pattern} {
  set file [file join $::env(OUT_DIR) select_list.txt]
  yosys tee -q -o $file select -list $::env(DESIGN)/$pattern
  set names {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    lappend names [lindex [split $line /] end]
  }
  close $in
  return $names
}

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
if {$::env(SYNTH_KEEP_FLOPS)} {
  synth -top $::env(DESIGN) -flatten -noabc -run begin:fine
  opt -fast -full
  memory_map
  opt -full
  techmap

  # Bit flops are neither merged nor removed as constant here, since
  # -keepdc skips flops without an initial value. A merged copy such as
  # cfg_commit[7:1] leaves an RTL register with no partner, and the RTL
  # check then loses every register behind a clock gate whose enable
  # reads it.
  opt -fast -keepdc
  opt -purge -keepdc
} else {
  synth -top $::env(DESIGN) -flatten -noabc
  opt -purge
}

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

# Clock gating: each set of flops that shares a clock and a load enable of
# SYNTH_CLOCK_GATE_MIN flops or more gets one clock gate cell in place of
# its hold multiplexers. The gates' test enable comes from the scan enable
# port, so that every chain shifts while its functional enables are low.
if {$::env(SYNTH_CLOCK_GATE) ne ""} {
  set gate $::env(SYNTH_CLOCK_GATE)
  set before [llength [select_list t:$gate]]
  # Only registers on a clock port's own net: those behind a gate of the
  # RTL are idle with it, and a second gate below it would deepen the tree.
  # The pass takes no selection, so the others' enables become multiplexers
  # first.
  set port_flops {}
  foreach clock $::env(SYNTH_CLOCK_GATE_CLOCKS) {
    lappend port_flops w:$clock
    if {[llength $port_flops] > 1} {
      lappend port_flops %u
    }
  }
  dffunmap -ce-only t:\$_*DFF* {*}$port_flops %co:+\[C\] %d
  clockgate -pos $gate ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_CLOCK_GATE_MIN)
  set test_enable $::env(SYNTH_CLOCK_GATE_TEST)
  set inferred 0
  set cells [select_list t:$gate]
  yosys cd $::env(DESIGN)
  foreach cell $cells {
    if {[string index $cell 0] ne "\$"} {
      continue
    }
    yosys connect -port $cell SE $test_enable
    incr inferred
  }
  yosys cd ..
  puts "clock gating: $inferred gates inferred, $before in the RTL"
  if {$inferred == 0} {
    error "clock gating: no gate was inferred"
  }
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
