# TopMetal2 fill kept off the lanes, whose own GDS carries theirs
package require json

set block [ord::get_db_block]
set fill_file [open $finish(fill_rules)]
set fill_rules [json::json2dict [read $fill_file]]
close $fill_file
set space [ord::microns_to_dbu [dict get $fill_rules layers TopMetal2 non-opc space_to_fill]]

# Lane outlines, widened by the fill spacing
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(lane)} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
      [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
  }
}
if {[llength $keepouts] == 0} {
  error "no $floorplan(lane) instances to keep the TopMetal2 fill off"
}

# Top fill over them
set removed 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] ne "TopMetal2"} {
    continue
  }
  set rect [$fill getRect]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
      odb::dbFill_destroy $fill
      incr removed
      break
    }
  }
}
puts "$removed TopMetal2 fill shapes removed over [llength $keepouts] lanes"
