# A mapped netlist of the top, flattened to JSON for the ECO plan (yosys -c)
yosys -import
source flow/kit.tcl
read_liberty -lib [kit_cell_lib slow]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty -lib [kit_macro_view $macro lib slow]
}
read_verilog $::env(NETLIST)
hierarchy -top sif
flatten
write_json $::env(JSON)
