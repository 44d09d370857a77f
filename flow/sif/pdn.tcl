# Top power grid: core ring, straps over the lanes, memory straps and taps
source flow/open.tcl
open_design $::env(INPUT) 0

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
    -pitch $lane_pitch -offset $center
  add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(strap_width) -nets $net \
    -pitch $lane_pitch -offset $center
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

# Straps that pdngen cannot join yet stay whole (see below).
pdngen -skip_trim
$top_metal2 setDirection HORIZONTAL

# Ring sides and straps on TopMetal2
# pdngen ends every strap at the core, so the straps are carried on to the
# ring here. The TopMetal2 of a side is broken where a strap or tap of the
# other net crosses it, and that side's TopMetal1 carries on below.
proc tm2_boxes {net} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

set die [$block getDieArea]
set clearance [dbu $pdn(tm2_clearance)]
foreach net {VDD VSS} {
  foreach box [tm2_boxes $net] {
    if {[$box getDX] > [$core dx] / 2} {
      set edge [expr {[$box yMin] > [$core yMax] ? "north" : "south"}]
      set side($edge,$net) $box
      set side_y($edge,$net) [list [$box yMin] [$box yMax]]
      set gap($edge,$net) [expr {$edge eq "north" ? [$box yMin] - [$core yMax] : [$core yMin] - [$box yMax]}]
    } elseif {[$box getDY] > [$box getDX] && [$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
      lappend strap_boxes [list $net $box]
    }
  }
}
foreach edge {north south} {
  if {$gap($edge,VDD) < $gap($edge,VSS)} {
    set inner($edge) VDD
    set outer($edge) VSS
  } else {
    set inner($edge) VSS
    set outer($edge) VDD
  }
  set cuts($edge,$inner($edge)) {}
  set cuts($edge,$outer($edge)) {}
}

# Straps
set swire(VDD) [lindex [[$block findNet VDD] getSWires] 0]
set swire(VSS) [lindex [[$block findNet VSS] getSWires] 0]
foreach item $strap_boxes {
  lassign $item net box
  foreach edge {north south} {
    set target $side($edge,$net)
    if {$edge eq "north"} {
      odb::dbSBox_create $swire($net) $top_metal2 [$box xMin] [$box yMax] [$box xMax] [$target yMax] STRIPE
    } else {
      odb::dbSBox_create $swire($net) $top_metal2 [$box xMin] [$target yMin] [$box xMax] [$box yMin] STRIPE
    }
    if {$net eq $outer($edge)} {
      lappend cuts($edge,$inner($edge)) [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
}

# Taps
# Five taps on each edge at even spacing, each centred on the nearest strap
# of its own net that has no strap of the other net within its clearance.
# A tap reaches the die edge, so the outer side is broken for the inner net.
proc strap_centers {net} {
  global strap_boxes
  set centers {}
  foreach item $strap_boxes {
    lassign $item strap_net box
    if {$strap_net eq $net} {
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centers]
}

set tap_half [dbu [expr {$pdn(tap_width) / 2}]]
set strap_half [dbu [expr {$pdn(strap_width) / 2}]]
set taps {}
foreach edge {north south} {
  set index 0
  foreach net $pdn(${edge}_taps) {
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set nominal [expr {(2 * $index + 1) * [$die dx] / (2 * $pdn(tap_count))}]
    set best {}
    foreach x [strap_centers $net] {
      set free 1
      foreach y [strap_centers $other] {
        if {abs($x - $y) < $tap_half + $clearance + $strap_half} {
          set free 0
        }
      }
      if {$free && ($best eq {} || abs($x - $nominal) < abs($best - $nominal))} {
        set best $x
      }
    }
    set target $side($edge,$net)
    if {$edge eq "north"} {
      set box [list [expr {$best - $tap_half}] [$target yMin] [expr {$best + $tap_half}] [$die yMax]]
    } else {
      set box [list [expr {$best - $tap_half}] [$die yMin] [expr {$best + $tap_half}] [$target yMax]]
    }
    odb::dbSBox_create $swire($net) $top_metal2 {*}$box STRIPE
    if {$net eq $inner($edge)} {
      lappend cuts($edge,$outer($edge)) [list [expr {$best - $tap_half - $clearance}] [expr {$best + $tap_half + $clearance}]]
    }
    lappend taps [list $net $edge $box]
    incr index
  }
}

# Breaks
# Each broken side is drawn again between its breaks, and its own vias down
# to TopMetal1 inside a break go with it.
foreach edge {north south} {
  foreach net {VDD VSS} {
    if {[llength $cuts($edge,$net)] == 0} {
      continue
    }
    set box $side($edge,$net)
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach via [$swire($net) getWires] {
      if {![$via isVia] || [$via yMin] < $y0 || [$via yMax] > $y1} {
        continue
      }
      foreach cut $cuts($edge,$net) {
        if {[$via xMax] > [lindex $cut 0] && [$via xMin] < [lindex $cut 1]} {
          odb::dbSBox_destroy $via
          break
        }
      }
    }
    odb::dbSBox_destroy $box
    set x $x0
    foreach cut [lsort -integer -index 0 $cuts($edge,$net)] {
      lassign $cut start end
      if {$start > $x} {
        odb::dbSBox_create $swire($net) $top_metal2 $x $y0 $start $y1 RING
      }
      set x [expr {max($x, $end)}]
    }
    if {$x < $x1} {
      odb::dbSBox_create $swire($net) $top_metal2 $x $y0 $x1 $y1 RING
    }
    puts "$edge $net side broken [llength $cuts($edge,$net)] times"
  }
}

# Joins between TopMetal1 and TopMetal2
# pdngen puts vias only where a lane pin meets a strap, not where two shapes
# of the grid run along each other, so the ring sides and the top's own
# stripes get via arrays here, one array over each overlap. The arrays copy
# the cut, spacing and layers of pdngen's own TopVia2 arrays.
set template {}
foreach box [$swire(VDD) getWires] {
  if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getTopLayer] getName] eq "TopMetal2"} {
    set template [$box getBlockVia]
    break
  }
}
if {$template eq {}} {
  error "pdngen made no TopVia2 array to copy"
}
set via_rule [$template getViaGenerateRule]
set via_params [$template getViaParams]
set cut [$via_params getXCutSize]
set cut_spacing [$via_params getXCutSpacing]
set enclosure [dbu 0.5]

proc join_overlap {net x0 y0 x1 y1} {
  global block swire via_rule via_params cut cut_spacing enclosure
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $cut_spacing) / ($cut + $cut_spacing)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $cut_spacing) / ($cut + $cut_spacing)}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set name "top_via_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule $via_rule
    $via_params setNumCutCols $columns
    $via_params setNumCutRows $rows
    foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
      $via_params $setter $enclosure
    }
    $via setViaParams $via_params
  }
  odb::dbSBox_create $swire($net) $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  return 1
}

proc top_metal_boxes {net layer} {
  set boxes {}
  foreach box [$::swire($net) getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
      lappend boxes $box
    }
  }
  return $boxes
}

set joins 0
foreach net {VDD VSS} {
  set stripes {}
  set sides {}
  foreach box [top_metal_boxes $net TopMetal1] {
    if {[$box getDX] > [$core dx] / 2} {
      lappend sides $box
    } elseif {[$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
      lappend stripes $box
    }
  }
  foreach box [top_metal_boxes $net TopMetal2] {
    if {[$box getWireShapeType] eq "RING" && [$box getDX] > [$box getDY]} {
      set lower $sides
    } elseif {[lsearch -exact $strap_boxes [list $net $box]] >= 0} {
      set lower $stripes
    } else {
      continue
    }
    foreach other $lower {
      set x0 [expr {max([$box xMin], [$other xMin])}]
      set x1 [expr {min([$box xMax], [$other xMax])}]
      set y0 [expr {max([$box yMin], [$other yMin])}]
      set y1 [expr {min([$box yMax], [$other yMax])}]
      if {$x1 > $x0 && $y1 > $y0} {
        incr joins [join_overlap $net $x0 $y0 $x1 $y1]
      }
    }
  }
}
puts "$joins TopMetal1 to TopMetal2 joins"

# Supply pins
# The taps are the top's only supply pins.
foreach net {VDD VSS} {
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set pins($net) $bterm
}
set sources(VDD) {}
set sources(VSS) {}
foreach tap $taps {
  lassign $tap net edge box
  set pin [odb::dbBPin_create $pins($net)]
  odb::dbBox_create $pin $top_metal2 {*}$box
  $pin setPlacementStatus FIRM
  lassign $box x0 y0 x1 y1
  puts [format "tap %s %s at x %.2f um, pin %.2f to %.2f um high" $net $edge \
    [um [expr {($x0 + $x1) / 2}]] [um $y0] [um $y1]]

  # Sign-off feeds each tap where it crosses the outer ring side.
  lassign $side_y($edge,$outer($edge)) outer_y0 outer_y1
  lappend sources($net) [format {["TopMetal2", %.2f, %.2f]} [um [expr {($x0 + $x1) / 2}]] \
    [um [expr {($outer_y0 + $outer_y1) / 2}]]]
}
foreach net {VDD VSS} {
  puts "sources.$net = \[[join $sources($net) {, }]\]"
}

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
source flow/sif/tm2_spacing.tcl
if {[tm2_spacing_violations] > 0} {
  error "TopMetal2 spacing violated"
}
write_stage 3_pdn
