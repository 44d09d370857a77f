# Decap cells in the free sites, first beside the memory supply pins and the
# clock trunk, then spread over the rest of the rows

# Free runs of sites in every row: {row first_site site_count}
proc decap_free_runs {block} {
  set by_height [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_height [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set runs {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set taken [lsort -integer -index 0 [expr {[dict exists $by_height [$box yMin]] ? [dict get $by_height [$box yMin]] : {}}]]
    set cursor [$box xMin]
    lappend taken [list [$box xMax] [$box xMax]]
    foreach interval $taken {
      lassign $interval low high
      if {$high <= [$box xMin] || $low > [$box xMax]} {
        continue
      }
      set low [expr {min($low, [$box xMax])}]
      if {$low > $cursor} {
        set first [expr {($cursor - [$box xMin] + $site_width - 1) / $site_width}]
        set last [expr {($low - [$box xMin]) / $site_width}]
        if {$last > $first} {
          lappend runs [list $row $first [expr {$last - $first}]]
        }
      }
      set cursor [expr {max($cursor, $high)}]
    }
  }
  return $runs
}

# Boxes that decap should stand beside: supply pins of the memories and the
# clock buffers that drive no sink directly
proc decap_targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          foreach shape [$iterm getGeometries] {
            set rect [lindex $shape 1]
            lappend targets [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
    }
  }
  foreach inst [decap_trunk_buffers $block] {
    set box [$inst getBBox]
    lappend targets [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $targets
}

proc decap_trunk_buffers {block} {
  set trunk {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      continue
    }
    set clocked 0
    set sinks 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set other [[$load getInst] getMaster]
          if {[$other isBlock] || [string match sg13g2_*df* [$other getName]]} {
            incr sinks
          }
        }
      }
    }
    if {$clocked && !$sinks} {
      lappend trunk $inst
    }
  }
  return $trunk
}

# One decap against each clock trunk buffer, placed with the tree, since the
# rows around some of them are full by the time the decap stage runs
proc decap_beside_trunk {} {
  global decap
  set block [ord::get_db_block]
  set master [lindex [decap_masters] end]
  set count 0
  foreach inst [decap_trunk_buffers $block] {
    set box [$inst getBBox]
    set cell [odb::dbInst_create $block $master "decap_trunk_$count"]
    $cell setOrient [$inst getOrient]
    $cell setLocation [$box xMax] [$box yMin]
    $cell setPlacementStatus PLACED
    incr count
  }
  puts "decap: $count cells beside clock trunk buffers"
}

proc decap_near {bins bin x y reach} {
  set i [expr {$x / $bin}]
  set j [expr {$y / $bin}]
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      set key [expr {$i + $di}],[expr {$j + $dj}]
      if {![dict exists $bins $key]} {
        continue
      }
      foreach target [dict get $bins $key] {
        lassign $target x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        if {hypot($dx, $dy) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

# Fills a run from its first site with the widest decap that fits, up to
# count sites; returns the area placed in um2.
proc decap_fill_run {block run count} {
  global decap decap_serial
  lassign $run row first available
  set site_width [[$row getSite] getWidth]
  set box [$row getBBox]
  set area 0.0

  # Decap keeps a few sites from the logic cells at both ends of the run,
  # whose Metal1 pins the router must still reach.
  set site [expr {$first + $decap(edge_sites)}]
  set end [expr {$first + min($count, $available - $decap(edge_sites))}]
  foreach master [decap_masters] {
    set width [expr {[$master getWidth] / $site_width}]
    while {$site + $width <= $end} {
      set inst [odb::dbInst_create $block $master "decap_$decap_serial"]
      incr decap_serial
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$box xMin] + $site * $site_width}] [$box yMin]
      $inst setPlacementStatus PLACED
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr site $width
    }
  }
  return $area
}

proc decap_masters {} {
  global decap
  set masters {}
  foreach name $decap(cells) {
    lappend masters [[ord::get_db] findMaster $name]
  }
  return $masters
}

# Fills the same fraction of every run, carrying the remainder from run to
# run; returns the area placed in um2.
proc decap_fill_share {block runs wanted sites site_area} {
  if {$wanted <= 0 || $sites == 0} {
    return 0.0
  }
  set fraction [expr {min(1.0, $wanted / ($sites * $site_area))}]
  set carry 0.0
  set area 0.0
  foreach run $runs {
    set carry [expr {$carry + $fraction * [lindex $run 2]}]
    if {$carry >= 4} {
      set placed [decap_fill_run $block $run [expr {int($carry)}]]
      set area [expr {$area + $placed}]
      set carry [expr {$carry - $placed / $site_area}]
    }
  }
  return $area
}

proc decap_place {} {
  global decap decap_serial
  set decap_serial 0
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $decap(reach_um)]

  set row_area 0.0
  foreach row [$block getRows] {
    set site [$row getSite]
    set row_area [expr {$row_area + [$row getSiteCount] * [ord::dbu_to_microns [$site getWidth]] * [ord::dbu_to_microns [$site getHeight]]}]
  }
  set wanted [expr {$row_area * $decap(share_pct) / 100.0}]

  set bins [dict create]
  foreach target [decap_targets $block] {
    lassign $target x0 y0 x1 y1
    for {set i [expr {$x0 / $reach}]} {$i <= $x1 / $reach} {incr i} {
      for {set j [expr {$y0 / $reach}]} {$j <= $y1 / $reach} {incr j} {
        dict lappend bins $i,$j $target
      }
    }
  }

  # Runs beside a target come first, and every one of them takes the same
  # share, so that each memory and each part of the trunk gets some.
  set near {}
  set rest {}
  set near_sites 0
  set rest_sites 0
  foreach run [decap_free_runs $block] {
    lassign $run row first count
    set site_width [[$row getSite] getWidth]
    set box [$row getBBox]
    set x [expr {[$box xMin] + ($first + $count / 2) * $site_width}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[decap_near $bins $reach $x $y $reach]} {
      lappend near $run
      incr near_sites $count
    } else {
      lappend rest $run
      incr rest_sites $count
    }
  }
  lassign [lindex $near 0] row
  set site [$row getSite]
  set site_area [expr {[ord::dbu_to_microns [$site getWidth]] * [ord::dbu_to_microns [$site getHeight]]}]
  set near_area [decap_fill_share $block $near [expr {$wanted * $decap(near_share)}] $near_sites $site_area]

  # The remainder takes the same share of every other run.
  set spread_area [decap_fill_share $block $rest [expr {$wanted - $near_area}] $rest_sites $site_area]

  # Density
  set free_sites 0
  set runs [decap_free_runs $block]
  foreach run $runs {
    incr free_sites [lindex $run 2]
  }
  set density_area [decap_fill_share $block $runs [expr {$decap(run_fill) * $free_sites * $site_area}] $free_sites $site_area]

  set total [expr {$near_area + $spread_area + $density_area}]
  puts [format "decap: %d cells, %.0f um2 beside memory supply pins and clock trunk, %.0f um2 spread, %.0f um2 for density, %.2f%% of %.0f um2 of rows" \
    $decap_serial $near_area $spread_area $density_area [expr {100.0 * $total / $row_area}] $row_area]
}
