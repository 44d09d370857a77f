# TopMetal2 spacing of the supply wiring (the kit's TM2.bR) and shorts

proc tm2_shapes {} {
  set shapes {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getTopLayer] getName] ne "TopMetal2"} {
            continue
          }
          set kind via
        } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
          set kind wire
        } else {
          continue
        }
        lappend shapes [list $net $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Lines wider than 5 um keep 5 um from every other line where the two run
# side by side for more than 50 um. Boxes that overlap are one line, and only
# a short when their nets differ.
proc tm2_spacing_violations {} {
  set wide [ord::microns_to_dbu 5.0]
  set space [ord::microns_to_dbu 5.0]
  set run [ord::microns_to_dbu 50.0]
  set shapes [tm2_shapes]
  set count [llength $shapes]
  set violations 0
  set closest {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] net_a kind_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] net_b kind_b bx0 by0 bx1 by1
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]

      # Shorts
      if {$gap_x <= 0 && $gap_y <= 0} {
        if {$net_a ne $net_b} {
          incr violations
          puts [format "TM2 short: %s %s and %s %s at (%.2f, %.2f)" $net_a $kind_a $net_b $kind_b \
            [ord::dbu_to_microns [expr {max($ax0, $bx0)}]] [ord::dbu_to_microns [expr {max($ay0, $by0)}]]]
        }
        continue
      }
      if {$kind_a eq "via" || $kind_b eq "via" || ($gap_x > 0 && $gap_y > 0)} {
        continue
      }

      # Side by side
      set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
      set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
      if {$width_a <= $wide && $width_b <= $wide} {
        continue
      }
      if {$gap_x > 0} {
        set distance $gap_x
        set parallel [expr {min($ay1, $by1) - max($ay0, $by0)}]
      } else {
        set distance $gap_y
        set parallel [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      }
      if {$parallel <= $run} {
        continue
      }
      if {$closest eq {} || $distance < $closest} {
        set closest $distance
      }
      if {$distance < $space} {
        incr violations
        puts [format "TM2.bR: %s and %s lines %.2f um apart over %.2f um at (%.2f, %.2f)" $net_a $net_b \
          [ord::dbu_to_microns $distance] [ord::dbu_to_microns $parallel] \
          [ord::dbu_to_microns [expr {min($ax0, $bx0)}]] [ord::dbu_to_microns [expr {min($ay0, $by0)}]]]
      }
    }
  }
  puts [format "TM2 spacing: %d shapes, %d violations, closest wide pair %.2f um" $count $violations \
    [expr {$closest eq {} ? 0 : [ord::dbu_to_microns $closest]}]]
  return $violations
}
