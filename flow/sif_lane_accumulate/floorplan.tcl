# Accumulate slice floorplan, the lane's outline cut down to the accumulators and the band above them
source flow/open.tcl
source flow/scan.tcl
open_design $::env(INPUT) 0

# Outline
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

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Accumulators at the south edge, flush with the core's west and east edges
set block [ord::get_db_block]
set core [$block getCoreArea]
set sram [[ord::get_db] findMaster $floorplan(sram)]
set east_x [expr {[$core xMax] - [$sram getWidth]}]
foreach pattern $floorplan(south_macros) x [list [$core xMin] $east_x] {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan(sram) && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] memories match $pattern"
  }
  set inst [lindex $found 0]
  $inst setOrient $floorplan(south_orient)
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus FIRM
}
set gap [ord::dbu_to_microns [expr {$east_x - [$core xMin] - [$sram getWidth]}]]
puts "memory gap [format %.2f $gap] um"

cut_rows -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

# Synthesis buffers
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

# Scan ports
# The module has none of its own, so the slice gets the lane's enable and one
# chain, and every flop is swapped and stitched as in the lane.
foreach {name direction} [list $scan(enable) INPUT "$scan(inputs)\[0\]" INPUT "$scan(outputs)\[0\]" OUTPUT] {
  set bterm [odb::dbBTerm_create [odb::dbNet_create $block $name] $name]
  $bterm setIoType $direction
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Chain pins on the west and east edges
# place_pin looks a name such as scan_in[0] up as a bit of a bus, which these
# ports are not, so their pins are drawn on Metal3 tracks directly.
set metal3 [[ord::get_db_tech] findLayer Metal3]
proc edge_pin {name x0 y0 x1 y1} {
  set bpin [odb::dbBPin_create [[ord::get_db_block] findBTerm $name]]
  odb::dbBox_create $bpin $::metal3 {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  $bpin setPlacementStatus PLACED
}
foreach group $floorplan(chain_pins) {
  lassign $group west_pattern east_pattern y
  set y [expr {round($y / 0.42) * 0.42}]
  foreach west_port [ports_matching $west_pattern] east_port [ports_matching $east_pattern] {
    edge_pin $west_port 0 [expr {$y - 0.1}] 0.6 [expr {$y + 0.1}]
    edge_pin $east_port [expr {$die_width - 0.6}] [expr {$y - 0.1}] $die_width [expr {$y + 0.1}]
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

# North pins
# Groups that share a stretch of the edge are pushed apart to the pitch, in
# order of x.
set wanted {}
set taken [dict create]
foreach group $floorplan(north_pins) {
  lassign $group pattern low high
  set names [ports_matching $pattern]
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  set step [expr {[llength $names] > 1 ? ($high - $low) / ([llength $names] - 1.0) : 0.0}]
  set x $low
  foreach name $names {
    if {[dict exists $taken $name]} {
      error "port $name is in two groups of north pins"
    }
    dict set taken $name 1
    lappend wanted [list $x $name]
    set x [expr {$x + $step}]
  }
}
set x 0.0
foreach item [lsort -real -index 0 $wanted] {
  lassign $item target name
  set x [expr {max($x + $floorplan(north_pin_pitch), round($target / $site_width) * $site_width)}]
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_height] -pin_size {0.2 0.6} -force_to_die_boundary
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# Scan flops
scan_swap_flops

write_stage 2_floorplan
report_design_area
