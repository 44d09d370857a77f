# Fill cells, metal fill and the final database, DEF and netlist
source flow/open.tcl
open_design $::env(INPUT) 0

# Fill cells
# Decap is placed before routing, so only plain fill goes in here.
filler_placement $finish(fill_cells)
check_placement -verbose
global_connect

# Metal fill within the kit's density windows
# The lane's own rules fill Metal2 to Metal5 more closely than the platform's
# and leave TopMetal2 empty for the top's straps.
density_fill -rules $finish(fill_rules)
if {[file exists flow/$level/fill.tcl]} {
  source flow/$level/fill.tcl
}

write_db $out/final.odb
write_def $out/final.def

# Netlist without the cells that have no logic
set physical {}
foreach pattern {sg13g2_fill_* sg13g2_decap_*} {
  foreach cell [get_lib_cells -quiet */$pattern] {
    lappend physical [get_name $cell]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/final.v
