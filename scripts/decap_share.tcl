# Decap share of the row area, and decap beside the SRAM supply pins and the clock trunk (openroad -exit, INPUT is a database)
source scripts/odb_common.tcl

set check decap_share
set block [open_input $check]
set share_limit 3.0
set near_um 25.0

# Row area
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + [$row getSiteCount] * [um [$site getWidth]] * [um [$site getHeight]]}]
}
if {$row_area <= 0} {
  check_fail $check "no rows"
}

# Decap cells
set decaps {}
set decap_area 0.0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    lappend decaps $inst
    set decap_area [expr {$decap_area + [inst_area $inst]}]
  }
}
set share [expr {100.0 * $decap_area / $row_area}]
puts [format "decap_share: %d decap cells, %.0f um2 in %.0f um2 of rows, %.2f%%" \
  [llength $decaps] $decap_area $row_area $share]

# Supply pins of the SRAMs, and clock trunk buffers
# A hardened lane is a block in the top's database too, but it has its own
# decap check, so only the kit's memories count here.
set macros {}
set targets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  lappend macros [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      lappend targets [list [$inst getName] [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
    }
  }
}
set trunk [clock_trunk_buffers $block]
foreach inst $trunk {
  lappend targets [concat [list "trunk [$inst getName]"] [inst_box $inst]]
}
puts [format "  %d SRAMs, %d clock trunk buffers" [llength $macros] [llength $trunk]]

# Binned by the distance, so that each decap looks at its own and the eight
# neighbouring bins only.
set bins [dict create]
foreach target $targets {
  lassign $target owner x0 y0 x1 y1
  for {set i [expr {int(floor($x0 / $near_um))}]} {$i <= int(floor($x1 / $near_um))} {incr i} {
    for {set j [expr {int(floor($y0 / $near_um))}]} {$j <= int(floor($y1 / $near_um))} {incr j} {
      dict lappend bins $i,$j $target
    }
  }
}

set near_area 0.0
set owner_area [dict create]
foreach inst $decaps {
  lassign [inst_center $inst] x y
  set i [expr {int(floor($x / $near_um))}]
  set j [expr {int(floor($y / $near_um))}]
  set owners {}
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      if {![dict exists $bins [expr {$i + $di}],[expr {$j + $dj}]]} {
        continue
      }
      foreach target [dict get $bins [expr {$i + $di}],[expr {$j + $dj}]] {
        lassign $target owner x0 y0 x1 y1
        if {[box_distance $x $y $x0 $y0 $x1 $y1] <= $near_um && $owner ni $owners} {
          lappend owners $owner
        }
      }
    }
  }
  if {[llength $owners]} {
    set area [inst_area $inst]
    set near_area [expr {$near_area + $area}]
    foreach owner $owners {
      set before [expr {[dict exists $owner_area $owner] ? [dict get $owner_area $owner] : 0.0}]
      dict set owner_area $owner [expr {$before + $area}]
    }
  }
}

set failures {}
if {$share < $share_limit} {
  lappend failures [format "share %.2f%% under %.1f%%" $share $share_limit]
}
foreach macro $macros {
  set area [expr {[dict exists $owner_area $macro] ? [dict get $owner_area $macro] : 0.0}]
  puts [format "  %s: %.0f um2 within %.0f um of its supply pins" $macro $area $near_um]
  if {$area <= 0} {
    lappend failures "no decap beside $macro"
  }
}
set bare {}
foreach inst $trunk {
  if {![dict exists $owner_area "trunk [$inst getName]"]} {
    lappend bare [$inst getName]
  }
}
set covered [expr {[llength $trunk] - [llength $bare]}]
puts [format "  clock trunk: %d of %d buffers have decap within %.0f um" $covered [llength $trunk] $near_um]
if {![llength $trunk]} {
  lappend failures "no clock trunk buffer found"
} elseif {[llength $bare]} {
  lappend failures "no decap beside [llength $bare] clock trunk buffers ([join [lrange $bare 0 4] {, }])"
}
set near_share [expr {$decap_area > 0 ? 100.0 * $near_area / $decap_area : 0.0}]
set figures [format "%.2f%% of row area (limit %.1f%%), %.0f%% of it within %.0f um of SRAM supply pins or clock trunk buffers, %d of %d trunk buffers with decap within %.0f um" \
  $share $share_limit $near_share $near_um $covered [llength $trunk] $near_um]

if {[llength $failures]} {
  check_fail $check "$figures; [join $failures {, }]"
}
puts "PASS $check: $figures"
