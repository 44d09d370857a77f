# One mode's constraints of the top, written out on its own (sta -exit scripts/handoff/sdc.tcl)
source flow/kit.tcl
source scripts/check_common.tcl

set check "handoff sdc"
require_env $check {HANDOFF MODE SDC}
set handoff $::env(HANDOFF)
set mode $::env(MODE)
set check "handoff sdc $mode"
foreach path [concat $::env(SDC) [list $handoff/sif.v $handoff/sif_slow.spef $handoff/sif_lane_slow.lib]] {
  require_file $check $path
}

# The top as sign-off times it, the lane as its Liberty, at the slow corner
read_liberty [kit_cell_lib slow]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty [kit_macro_view $macro lib slow]
}
read_liberty $handoff/sif_lane_slow.lib
read_verilog $handoff/sif.v
if {![link_design sif]} {
  check_fail $check "cannot link sif"
}
read_spef $handoff/sif_slow.spef

# The port budgets name the register nearest the mean clock arrival, which
# the constraints' helper finds on the extracted tree. Sign-off picks it
# again at every corner, and this file keeps the slow corner's.
set ::clock_tree_built 1
foreach path $::env(SDC) {
  read_sdc $path
}
set_propagated_clock [all_clocks]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "$check: port budgets on $clock from $pin"
  }
}

write_sdc -no_timestamp $handoff/sif_$mode.sdc
puts "PASS $check: $handoff/sif_$mode.sdc"
