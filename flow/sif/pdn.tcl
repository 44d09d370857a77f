# Top power grid: core ring, straps over the lanes, memory straps and taps
source flow/open.tcl
open_design $::env(INPUT)

set db [ord::get_db]
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# Supplies
# Memories bring VDD!, VDDARRAY! and VSS! on upright Metal4 pins, and the
# lanes VDD and VSS on their TopMetal1 stripes.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap positions
# Every TopMetal1 supply pin of the lane gets a strap, as do two positions in
# each channel. The lanes stand at one pitch, so each position repeats at that
# pitch from lane 0 across the die, through both strips too.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(lane)} {
    lappend lanes $inst
  }
}
set lane_master [$db findMaster $floorplan(lane)]
set lane_height [$lane_master getHeight]
set lane_pitch [expr {$floorplan(channel_um) + [um [$lane_master getWidth]]}]
set lane_x0 [um [lindex [lsort -integer [lmap lane $lanes {lindex [$lane getLocation] 0}]] 0]]
set core [$block getCoreArea]

set straps {}
foreach net {VDD VSS} {
  foreach mpin [[$lane_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > $lane_height / 2} {
        lappend straps [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] $net]
      }
    }
  }
}
foreach {net x} $pdn(channel_straps) {
  lappend straps [list [expr {[um [$lane_master getWidth]] + $x}] $net]
}
set straps [lsort -real -index 0 $straps]
puts "[llength $straps] strap positions a lane pitch"

# Core grid
# pdngen lays a stripe along its layer's preferred direction, so TopMetal2
# is taken as vertical while the grid is built and turned back afterwards.
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
$top_metal2 setDirection VERTICAL
define_pdn_grid -name core -voltage_domains CORE
foreach layer {TopMetal1 TopMetal2} {
  add_pdn_ring -grid core -layers $layer -widths $pdn(ring_width) \
    -spacings $pdn(ring_spacing) -core_offsets $pdn(ring_offset)
}
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
foreach strap $straps {
  lassign $strap x net
  set center [expr {fmod($lane_x0 + $x - [um [$core xMin]], $lane_pitch)}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(stripe_width) -nets $net \
    -pitch $lane_pitch -offset [expr {$center - $pdn(stripe_width) / 2}]
  add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(strap_width) -nets $net \
    -pitch $lane_pitch -offset [expr {$center - $pdn(strap_width) / 2}] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $pdn(stack_columns)
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes
# The straps land on the lanes' stripes along their whole length.
define_pdn_grid -name lanes -macro -cells $floorplan(lane) -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Image memories
# Metal5 crosses every Metal4 supply pin and climbs to the TopMetal1 stripes.
define_pdn_grid -name images -macro -cells $floorplan(image) -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid images -layer Metal5 -width $pdn(macro_strap_width) -starts_with POWER \
  -pitch $pdn(macro_strap_pitch) -offset $pdn(macro_strap_offset) \
  -spacing [expr {$pdn(macro_strap_pitch) / 2 - $pdn(macro_strap_width)}]
add_pdn_connect -grid images -layers {Metal4 Metal5}
add_pdn_connect -grid images -layers {Metal5 TopMetal1}

pdngen
$top_metal2 setDirection HORIZONTAL
write_stage 3_pdn_raw
