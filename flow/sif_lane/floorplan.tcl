# Lane floorplan: outline, memories, pins and scan flops
source flow/open.tcl
source flow/scan.tcl
open_design $::env(INPUT) 0

# Outline
# The core is rounded down to whole sites and rows, and the die follows it.
set site_width 0.48
set row_height 3.78
lassign $floorplan(die) die_width die_height
lassign $floorplan(margin) margin_x margin_y
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Memories
# Echo banks sit at the north edge and accumulators at the south edge, each
# pair flush with the west and east core edges. Both rows turn their pins
# toward the middle band that holds the pipeline.
set block [ord::get_db_block]
set core [$block getCoreArea]
set sram [[ord::get_db] findMaster $floorplan(sram)]
proc find_macro {pattern} {
  global floorplan
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan(sram) && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] memories match $pattern"
  }
  return [lindex $found 0]
}

set east_x [expr {[$core xMax] - [$sram getWidth]}]
set north_y [expr {[$core yMax] - [$sram getHeight]}]
foreach row {north south} y [list $north_y [$core yMin]] {
  foreach pattern $floorplan(${row}_macros) x [list [$core xMin] $east_x] {
    set inst [find_macro $pattern]
    $inst setOrient $floorplan(${row}_orient)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
set gap [ord::dbu_to_microns [expr {$east_x - [$core xMin] - [$sram getWidth]}]]
puts "memory gap [format %.2f $gap] um"

# Keep-outs
cut_rows -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

# Chain pins
# Each west port and the east port of the same bit share a height, so that a
# hop between lanes is a straight wire.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set pin_size {0.6 0.2}
foreach group $floorplan(chain_pins) {
  lassign $group west_pattern east_pattern y
  set west [ports_matching $west_pattern]
  set east [ports_matching $east_pattern]
  if {[llength $west] != [llength $east] || [llength $west] == 0} {
    error "chain pins $west_pattern and $east_pattern do not pair up"
  }
  foreach west_port $west east_port $east {
    place_pin -pin_name $west_port -layer Metal3 -location [list 0 $y] -pin_size $pin_size -force_to_die_boundary
    place_pin -pin_name $east_port -layer Metal3 -location [list $die_width $y] -pin_size $pin_size -force_to_die_boundary
    set y [expr {$y + $floorplan(pin_pitch)}]
  }
}

# South pins in the gap between the accumulators
set south {}
foreach pattern $floorplan(south_pins) {
  lappend south {*}[ports_matching $pattern]
}
set span [expr {([llength $south] - 1) * $floorplan(south_pin_pitch)}]
set middle [ord::dbu_to_microns [expr {[$core xMin] + [$sram getWidth]}]]
set x [expr {round(($middle + $gap / 2 - $span / 2) / $site_width) * $site_width}]
foreach port $south {
  place_pin -pin_name $port -layer Metal2 -location [list $x 0] -pin_size {0.2 0.6} -force_to_die_boundary
  set x [expr {$x + $floorplan(south_pin_pitch)}]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# Synthesis buffers
# ABC buffers for its own load model; repair_design buffers again from placement.
set buffers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers] > 0} {
  remove_buffers {*}[get_cells $buffers]
}
puts "removed [llength $buffers] synthesis buffers"

# Scan flops
# Swapped here because scan_replace crashes once the grid is built.
scan_swap_flops

write_stage 2_floorplan
report_design_area
