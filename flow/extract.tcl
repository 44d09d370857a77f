# Nominal extraction of the routed database, which the ECO reads
source flow/routed.tcl
open_design $::env(INPUT) 0
extract_nominal $out/6_route.spef
