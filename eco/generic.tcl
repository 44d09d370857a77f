# Patched RTL as generic gates, flattened, for the ECO's cone extraction (yosys -c)
yosys -import

set level sif
set out $::env(OUT)
source flow/$level/settings.tcl
source flow/kit.tcl
set slow_lib [kit_cell_lib slow]

read_liberty -lib -overwrite $slow_lib
foreach macro $settings(macros) {
  read_liberty -lib -overwrite [kit_macro_view $macro lib slow]
}

set slang_args [list --top $level -D SYNTHESIS --keep-hierarchy --ignore-assertions]
foreach module $synth(blackboxes) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# Single-bit gates and flops, named after the bits that they drive
synth -top $level -flatten -run :fine
techmap
opt -fast
splitnets
opt_clean
write_json $out/generic.json
