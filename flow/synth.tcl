yosys -import

set top $::env(DESIGN_NAME)
set out $::env(DESIGN_DIR)
set reports $::env(REPORT_DIR)

# LIBERTY
# Kit cells that the RTL instantiates (clock gates, clock muxes) come in as
# black boxes, so the RTL reader sees them as known modules.
set liberty_args {}
foreach lib $::env(SLOW_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend liberty_args -liberty $lib
}

# SRAMs and other hard macros are black boxes from their Liberty views.
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty -lib $lib
}

set dont_use_args {}
foreach pattern $::env(DONT_USE_SYNTH) {
  lappend dont_use_args -dont_use $pattern
}

# RTL
# A partition that is hardened on its own stays a black box here.
set blackbox_args {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackbox_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions --no-implicit-memories \
  {*}$blackbox_args -j $::env(NUM_THREADS) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# The hierarchy is kept: every cell then carries its unit's instance path,
# and no register is merged with an equal one in another unit.
synth -top $top -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# FLOP NAMES
# Flops take the name of the register bit they hold, which keeps the
# equivalence check register by register.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

# FLOPS
dfflibmap -liberty $::env(SEQ_LIB) {*}$dont_use_args
opt

# GATES
# Mapped for delay at the slow corner against the faster clock.
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
abc -D $::env(SYNTH_CLOCK_PS) -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# NETLIST CLEAN-UP
set tie_cell_suffix _ASAP7_75t_$::env(PRIMARY_VT)
hilomap -singleton -hicell TIEHIx1$tie_cell_suffix H -locell TIELOx1$tie_cell_suffix L
splitnets
insbuf -buf BUFx2$tie_cell_suffix A Y
opt_clean -purge

# BLACK BOX PARAMETERS
# OpenROAD's netlist reader takes no parameters on an instance, and the
# black boxes are built with their defaults, so the values are dropped.
foreach module $::env(SYNTH_BLACKBOXES) {
  tee -q -o $out/blackbox.il dump t:$module
  set channel [open $out/blackbox.il r]
  set cells [read $channel]
  close $channel
  foreach name [lsort -unique [regexp -all -inline {parameter \\\S+} $cells]] {
    setparam -unset [string range $name 11 end] t:$module
  }
}

# REPORTS
tee -o $reports/synth_check.txt check -mapped -assert
tee -o $reports/synth_stat.txt stat -top $top {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.new
file rename -force $out/synth.v.new $out/synth.v
