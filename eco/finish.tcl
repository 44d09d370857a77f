# Metal fill of the changed layers drawn again, then the final database,
# DEF and netlist of the ECO (openroad, LEVEL=sif)
source flow/open.tcl
package require json
open_design $::env(INPUT) 0
set block [ord::get_db_block]

# Fill only on the metals that the change touched, so every other layer's
# fill stays release 1.0's
set rules [json::json2dict [read [open $out/eco_fill.json]]]
set layers [dict keys [dict get $rules layers]]
set removed 0
foreach fill [$block getFills] {
  if {[lsearch -exact $layers [[$fill getTechLayer] getName]] >= 0} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "ECO FINISH: $removed fill shapes removed on $layers"
density_fill -rules $out/eco_fill.json

write_db $out/final.odb
write_def $out/final.def

set physical {}
foreach pattern {sg13g2_fill_* sg13g2_decap_*} {
  foreach cell [get_lib_cells -quiet */$pattern] {
    lappend physical [get_name $cell]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/final.v
