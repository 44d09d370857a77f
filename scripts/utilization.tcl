# Lane utilization on the final database (openroad -exit, INPUT is a database)
# Bad input seen to fail: INPUT=build/sif/final.odb, where the image macros
# and the lanes count as macros and the share is far over 55%.
source scripts/odb_common.tcl

set check utilization
set block [open_input $check]

# The outline was chosen for 54%, and the final database may sit one point
# either side of it once the tree, hold repair and ECO have added their cells.
set target_pct 54.0
set tolerance_pct 1.0

# Cells without fill, decap and spares, plus memories, over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [inst_area $inst]}]
  } elseif {![string match sg13g2_fill* $name] && ![string match sg13g2_decap* $name] && ![is_spare $inst]} {
    set cell_area [expr {$cell_area + [inst_area $inst]}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0 || $cells == 0} {
  check_fail $check "no core or no cells in $::env(INPUT)"
}
set share [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set die [$block getDieArea]
set figure [format "%.2f%% (%d cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um)" \
  $share $cells $cell_area $macro_area [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]]]
if {abs($share - $target_pct) > $tolerance_pct} {
  check_fail $check "$figure, outside $target_pct% +/- $tolerance_pct"
}
puts "PASS $check: $figure"
