# Top spare groups, placed where the top's flops are

proc spare_flop_points {block} {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend points [inst_center $inst]
    }
  }
  return $points
}

# The top's flops lie in the strips and in small clusters along the corridor
# and channels, so a grid would waste groups over the lanes. A group goes on
# the first flop that no group reaches yet, until every flop is covered.
# Further groups then go on the flops farthest from any group, until the
# area share is met.
proc spare_groups_place {} {
  global spare
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $spare(reach_um)]
  set points [lsort -integer -index 0 [spare_flop_points $block]]

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set group_area 0.0
  foreach {name count} $spare(cells) {
    set master [[ord::get_db] findMaster $name]
    set group_area [expr {$group_area + $count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set wanted [expr {int(ceil($cell_area * $spare(share_pct) / 100.0 / $group_area))}]

  set centers {}
  set groups 0
  set cells 0
  while {1} {
    set farthest -1
    set far_point {}
    foreach point $points {
      lassign $point x y
      set nearest {}
      foreach center $centers {
        lassign $center cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest eq {}} {
        set nearest inf
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set far_point $point
      }
    }
    if {$far_point eq {} || ($farthest <= $reach && $groups >= $wanted)} {
      break
    }
    lassign $far_point x y
    lappend centers $far_point
    incr cells [spare_group_create $block g$groups [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr groups
  }

  # Supplies are joined before the gates are held, since global_connect
  # skips dont_touch cells. The tree builder stops at a dont_touch flop, so
  # the flops stay free.
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *df* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  puts [format "spares: %d groups, %d cells, %.2f%% of %.0f um2 of cells" $groups $cells \
    [expr {100.0 * $groups * $group_area / $cell_area}] $cell_area]
}
