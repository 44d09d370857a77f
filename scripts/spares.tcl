# Spare cells: share of the cell area, tied inputs and reach of every flop (openroad -exit, INPUT is a database, USED an optional list of spares that an ECO used)
source scripts/odb_common.tcl

set check spares
set block [open_input $check]
set share_limit 1.5
set reach_um 150.0
set group_um 20.0

# Spares that an ECO used
# They are functional cells now, so they leave the tie test and the share and
# count as cells, and as flops for the reach.
set used {}
set used_flops 0
if {[info exists ::env(USED)]} {
  foreach entry [read_used_spares $check $::env(USED)] {
    lassign $entry name master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_spare $inst]} {
      check_fail $check "$name of $::env(USED) is no spare instance in $::env(INPUT)"
    }
    if {[[$inst getMaster] getName] ne $master} {
      check_fail $check "$name is a [[$inst getMaster] getName] in $::env(INPUT), not a $master"
    }
    lassign [inst_box $inst] x0 y0 x1 y1
    if {[box_distance $x $y $x0 $y0 $x1 $y1] > 0.01} {
      check_fail $check "$name is not at $x $y in $::env(INPUT)"
    }
    dict set used $name $master
    if {[is_flop $inst]} {
      incr used_flops
    }
  }
}

# Cell area without fill, decap and spares, as the utilization counts it
set spares {}
set spare_area 0.0
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  if {[is_spare $inst] && ![dict exists $used [$inst getName]]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + [inst_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [inst_area $inst]}]
    if {[is_flop $inst]} {
      lappend flops $inst
    }
  }
}
if {![llength $spares]} {
  check_fail $check "no spare cells (instances spare_*) in $::env(INPUT)"
}
set share [expr {100.0 * $spare_area / $cell_area}]

# Tied inputs
# Every input of a spare, its clock too, must sit on a net driven by a tie
# cell, so that an ECO only has to move wires.
set untied {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set tied 0
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Groups
# Spares closer than 20 um to a member of a group join that group, and a
# group stands at the mean of its members.
set groups {}
foreach inst $spares {
  lassign [inst_center $inst] x y
  set joined {}
  set rest {}
  foreach group $groups {
    set near 0
    foreach point $group {
      if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $group_um} {
        set near 1
        break
      }
    }
    if {$near} {
      set joined [concat $joined $group]
    } else {
      lappend rest $group
    }
  }
  lappend rest [concat $joined [list [list $x $y]]]
  set groups $rest
}
set centers {}
foreach group $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $group {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend centers [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] [llength $group]]
}

# Reach of every flop
set worst 0.0
set worst_flop ""
foreach inst $flops {
  lassign [inst_center $inst] x y
  set nearest ""
  foreach center $centers {
    set distance [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_flop [$inst getName]
  }
}

set sizes [lsort -integer [lmap center $centers {lindex $center 2}]]
puts [format "spares: %d cells, %.0f um2 against %.0f um2 of cells, %d groups of %d to %d cells, %d flops" \
  [llength $spares] $spare_area $cell_area [llength $centers] [lindex $sizes 0] [lindex $sizes end] [llength $flops]]
if {$worst_flop ne ""} {
  puts [format "  farthest flop %s, %.1f um from a group" $worst_flop $worst]
}
if {[info exists ::env(USED)]} {
  puts "  [dict size $used] used spares of $::env(USED) counted as cells, $used_flops of them as flops"
}
foreach pin [lrange $untied 0 19] {
  puts "  untied input $pin"
}

set failures {}
if {$share < $share_limit} {
  lappend failures [format "share under %.1f%%" $share_limit]
}
if {[llength $untied]} {
  lappend failures "[llength $untied] inputs not tied"
}
if {$worst > $reach_um} {
  lappend failures [format "a flop beyond %.0f um" $reach_um]
}
set figures [format "%.2f%% of cell area (limit %.1f%%), %d untied inputs, farthest flop %.1f um from a group (limit %.0f)" \
  $share $share_limit [llength $untied] $worst $reach_um]
if {[llength $failures]} {
  check_fail $check "$figures; [join $failures {, }]"
}
puts "PASS $check: $figures"
