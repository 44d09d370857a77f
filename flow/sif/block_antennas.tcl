# Diodes at the lanes' edges

# The lane's abstract carries no antenna values, so the router cannot see a
# long wire that ends on a lane input, or that a lane output drives onto a
# gate. Every lane input and every gate that a lane drives gets a diode
# beside it before global routing.
proc block_antennas_place {} {
  global floorplan route
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $route(block_antenna_cell)]
  set diode_pin A
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan(lane)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend pins $load
          }
        }
      }
    }
  }
  set count 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $master "lane_diode_$count"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    # A corridor repeater's net is dont_touch, which odb enforces on connect
    # too (ODB-0373), so it is lifted for the diode alone.
    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm $diode_pin] connect $net
    $net setDoNotTouch $kept
    incr count
  }
  puts "lane edge diodes: $count"
}
