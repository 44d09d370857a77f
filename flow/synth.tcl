# Synthesis of one level with Yosys (yosys -c flow/synth.tcl)
yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level/settings.tcl

source flow/kit.tcl
set slow_lib [kit_cell_lib slow]

# Cells and macros as black boxes
# Only the core cells are read, so no sg13g2_IOPad* can be mapped.
read_liberty -lib -overwrite $slow_lib
foreach macro $settings(macros) {
  read_liberty -lib -overwrite [kit_macro_view $macro lib slow]
}

# Elaboration
set slang_args [list --top $level -D SYNTHESIS --keep-hierarchy --ignore-assertions]
foreach module $synth(blackboxes) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# Hierarchy kept for the pipeline units, wrappers dissolved into them
synth -top $level -run :fine
foreach pattern $synth(keep_hierarchy) {
  setattr -mod -set keep_hierarchy 1 $pattern
}
synth -top $level -flatten -run coarse:fine
synth -top $level -run fine:check

# Register names
# Bits are split first, so that every flop is named after the bit that it drives.
splitnets
yosys rename -wire t:*DFF*

# Flops and delay-mapped logic at the slow corner
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt -purge

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth(abc_driver)"
puts $handle "set_load $synth(abc_load_ff)"
close $handle
abc -D $synth(period_ps) -script flow/abc.script -liberty $slow_lib -constr $constraints {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

# Constants from their own tie cells
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Black-box parameters
# Every instance of a hardened level takes its defaults, and OpenROAD refuses
# a parameter on a cell that it knows only from its LEF.
if {[info exists synth(blackbox_parameters)]} {
  foreach {module parameter} $synth(blackbox_parameters) {
    setparam -unset $parameter t:$module
  }
}

# Reports and netlist
tee -q -o $out/synth_check.rpt check -mapped
tee -q -o $out/synth_stat.rpt stat -liberty $slow_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
