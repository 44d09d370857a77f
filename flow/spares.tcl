# Spare cell groups, inputs tied, for metal-only changes later

proc spare_tie_inputs {block group cells} {
  global spare
  set tie_master [[ord::get_db] findMaster $spare(tie)]
  set ties 0
  set loads 0
  set net NULL
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      # A tie drives at most the Liberty fanout limit.
      if {$net eq "NULL" || $loads == $spare(tie_fanout)} {
        set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie$ties"]
        $tie setLocation {*}[[lindex $cells 0] getLocation]
        $tie setPlacementStatus PLACED
        # Nets are named apart from their tie cells, since Verilog has one name
        # space for both.
        set net [odb::dbNet_create $block "spare_${group}_low$ties"]
        [$tie findITerm $spare(tie_pin)] connect $net
        incr ties
        set loads 0
      }
      $iterm connect $net
      incr loads
    }
  }
  return $ties
}

proc spare_group_create {block group x y} {
  global spare
  set cells {}
  set index 0
  foreach {master count} $spare(cells) {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "spare_${group}_$index"]
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      lappend cells $inst
      incr index
    }
  }
  spare_tie_inputs $block $group $cells
  return [llength $cells]
}

# Groups sit at the centres of a grid over the band between the memory rows,
# and one more in each gap between two memories of a row.
proc spare_groups_place {} {
  global spare floorplan
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $floorplan(macro_halo)]

  set band_low [$core yMin]
  set band_high [$core yMax]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
      set band_low [expr {max($band_low, [$box yMax] + $halo)}]
    } else {
      set band_high [expr {min($band_high, [$box yMin] - $halo)}]
    }
  }

  set groups 0
  set cells 0
  set step_x [expr {double([$core dx]) / $spare(columns)}]
  set step_y [expr {double($band_high - $band_low) / $spare(rows)}]
  for {set column 0} {$column < $spare(columns)} {incr column} {
    for {set row 0} {$row < $spare(rows)} {incr row} {
      set x [ord::dbu_to_microns [expr {int([$core xMin] + ($column + 0.5) * $step_x)}]]
      set y [ord::dbu_to_microns [expr {int($band_low + ($row + 0.5) * $step_y)}]]
      incr cells [spare_group_create $block g$groups $x $y]
      incr groups
    }
  }

  # Gaps between the two memories of each row
  foreach first $macros {
    foreach second $macros {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a yMin] != [$b yMin] || [$a xMax] >= [$b xMin]} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$a xMax] + [$b xMin]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$a yMin] + [$a yMax]) / 2}]]
      incr cells [spare_group_create $block g$groups $x $y]
      incr groups
    }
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
  puts "spares: $groups groups, $cells cells"
}
