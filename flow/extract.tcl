# Nominal extraction of the routed database, which the ECO reads
source flow/open.tcl
open_design $::env(INPUT) 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $views(rc_rules)
write_spef $out/6_route.spef
