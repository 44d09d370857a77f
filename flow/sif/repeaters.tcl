# Repeaters on the top's long nets, along the corridor

# Every lane blocks Metal1 to Metal5, so a net that passes a lane runs down
# its strip or channel, along the corridor and up again. The repairs put
# their buffers on the straight line between the pins, over the lanes, where
# the legalizer cannot place them (DPL-0036), and the route around then loads
# each segment far beyond its estimate. These nets get their repeaters here,
# on the path they are routed on, and are kept out of every later repair.

# The column (strip or channel) that holds x, or -1 under a lane
proc repeater_column {x} {
  set index 0
  foreach column $::repeater(columns) {
    lassign $column x0 x1
    if {$x >= $x0 && $x <= $x1} {
      return $index
    }
    incr index
  }
  return -1
}

# Wire from a pin to another one, through the corridor where a lane lies
# between them
proc repeater_distance {x0 y0 x1 y1} {
  if {[repeater_passes_lane $x0 $x1]} {
    set corridor $::repeater(corridor_y)
    return [expr {abs($y0 - $corridor) + abs($x1 - $x0) + abs($y1 - $corridor)}]
  }
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Pins on a lane's own edge do not count as passing it.
proc repeater_passes_lane {x0 x1} {
  set low [expr {min($x0, $x1)}]
  set high [expr {max($x0, $x1)}]
  foreach lane $::repeater(lanes) {
    lassign $lane lane_x0 lane_x1
    if {min($high, $lane_x1 - 5.0) > max($low, $lane_x0 + 5.0)} {
      return 1
    }
  }
  return 0
}

# A point off every lane and memory, moved to the nearest of their sides
# that lies inside the core
proc repeater_point {x y} {
  lassign $::repeater(core) core_x0 core_y0 core_x1 core_y1
  set clearance 10.0
  set x [expr {min(max($x, $core_x0 + $clearance), $core_x1 - $clearance)}]
  set y [expr {min(max($y, $core_y0 + $clearance), $core_y1 - $clearance)}]
  foreach box $::repeater(blocks) {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set sides [list \
      [expr {$x - $x0}] [expr {$x0 - $clearance}] $y \
      [expr {$x1 - $x}] [expr {$x1 + $clearance}] $y \
      [expr {$y - $y0}] $x [expr {$y0 - $clearance}] \
      [expr {$y1 - $y}] $x [expr {$y1 + $clearance}]]
    set best {}
    foreach {distance side_x side_y} $sides {
      if {$side_x < $core_x0 || $side_x > $core_x1 || $side_y < $core_y0 || $side_y > $core_y1} {
        continue
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $side_x $side_y]
      }
    }
    lassign $best distance x y
  }
  return [list $x $y]
}

# One repeater driving the given pins, which all lie on one net. Returns its
# input pin.
proc repeater_insert {pins x y} {
  global repeater
  lassign [repeater_point $x $y] x y
  set net_args {}
  if {[llength $pins] > 1} {
    set net_args [list -net [get_nets -of_objects [lindex $pins 0]]]
  }
  insert_buffer -buffer_cell $repeater(cell) {*}$net_args -load_pins $pins \
    -location [list $x $y] -buffer_name long_net_repeater_$repeater(serial) \
    -net_name long_net_$repeater(serial)
  incr repeater(serial)

  # The new cell's name carries a suffix, so it is found from its load.
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  lappend repeater(insts) $inst
  lappend repeater(nets) $net
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# Repeaters for a subtree, leaves first, each at most a pitch of wire and a
# fanout from the next. Returns the wire and the pins that the subtree puts
# on the segment above it.
proc repeater_walk {node} {
  global repeater
  if {[dict exists $node tap]} {
    set pin [repeater_insert [dict get $node tap] [dict get $node x] [dict get $node y]]
    lappend repeater(taps) [lindex $repeater(nets) end]
    return [list 0.0 [list $pin]]
  }
  set node_x [dict get $node x]
  set node_y [dict get $node y]
  set branches [list [list 0.0 [dict get $node pins]]]
  foreach child [dict get $node children] {
    lassign [repeater_walk $child] wire pins
    set x [dict get $child x]
    set y [dict get $child y]
    set edge [expr {abs($node_x - $x) + abs($node_y - $y)}]

    # Up the edge from the child, vertical leg first
    while {$wire + $edge > $repeater(pitch) || [llength $pins] > $repeater(fanout)} {
      set step [expr {[llength $pins] > $repeater(fanout) ? 0.0 : $repeater(pitch) - $wire}]
      set rise [expr {min($step, abs($node_y - $y))}]
      set y [expr {$y + ($node_y > $y ? $rise : -$rise)}]
      set run [expr {min($step - $rise, abs($node_x - $x))}]
      set x [expr {$x + ($node_x > $x ? $run : -$run)}]
      set pins [list [repeater_insert $pins $x $y]]
      set wire 0.0
      set edge [expr {$edge - $step}]
    }
    lappend branches [list [expr {$wire + $edge}] $pins]
  }

  # Branches that meet here are split off, heaviest first, until the rest
  # fits one segment.
  set branches [lsort -real -decreasing -index 0 $branches]
  set index 0
  while 1 {
    set wire 0.0
    set pins {}
    foreach branch $branches {
      set wire [expr {$wire + [lindex $branch 0]}]
      lappend pins {*}[lindex $branch 1]
    }
    if {($wire <= $repeater(pitch) && [llength $pins] <= $repeater(fanout)) || $index == [llength $branches]} {
      break
    }
    set branch_pins [lindex $branches $index 1]
    if {[llength $branch_pins] > 0} {
      lset branches $index [list 0.0 [list [repeater_insert $branch_pins $node_x $node_y]]]
    }
    incr index
  }
  return [list $wire $pins]
}

# The path of a net: down from the driver to the corridor, along it both
# ways, and up to each group of loads. Loads in the driver's own strip or
# channel stay on the driver's net. A group larger than half the fanout gets
# a repeater of its own at its centre, whose net the later repairs may
# buffer inside the group's strip.
proc repeater_tree {driver_x driver_y loads} {
  global repeater
  set corridor $repeater(corridor_y)
  set home [repeater_column $driver_x]
  set groups [dict create]
  foreach load $loads {
    lassign $load pin x y
    set column [repeater_column $x]
    if {$column >= 0 && $column == $home} {
      continue
    }
    set key [expr {$column >= 0 ? "column$column" : "pin[dict size $groups]"}]
    dict lappend groups $key $load
  }

  set west {}
  set east {}
  dict for {key members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    set leaves {}
    foreach load $members {
      lassign $load pin x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins $pin
      lappend leaves [dict create x $x y $y pins [list $pin] children {}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    if {[llength $members] > $repeater(fanout) / 2} {
      set group [dict create x $x y $y tap $pins]
    } else {
      set group [dict create x $x y $y pins {} children $leaves]
    }
    set spur [list $x [dict create x $x y $corridor pins {} children [list $group]]]
    if {$x < $driver_x} {
      lappend west $spur
    } else {
      lappend east $spur
    }
  }

  # Each side of the trunk is a chain from its far end back to the driver.
  set trunk {}
  foreach {side order} [list $west -increasing $east -decreasing] {
    set chain {}
    foreach spur [lsort -real $order -index 0 $side] {
      set node [lindex $spur 1]
      if {$chain ne ""} {
        dict lappend node children $chain
      }
      set chain $node
    }
    if {$chain ne ""} {
      lappend trunk $chain
    }
  }
  set drop [dict create x $driver_x y $corridor pins {} children $trunk]
  return [dict create x $driver_x y $driver_y pins {} children [list $drop]]
}

# Signal nets that pass a lane with a load beyond the reach, as lists of the
# net, the driver's place and the loads (pin and place). A pin counts at the
# side of a lane or memory, where global placement may have left a cell over
# one, and where a lane's own pins are reached.
proc repeater_long_nets {} {
  global repeater
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set long {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set place [repeater_point [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      if {[$iterm isOutputSignal]} {
        set driver [list [$iterm getInst] {*}$place]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}$place]
      }
    }
    set ports [$net getBTerms]
    foreach bterm $ports {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set driver [list "" {*}[repeater_point [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }

    # Tie cells have no inputs.
    lassign $driver inst driver_x driver_y
    if {$inst ne ""} {
      set inputs 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 0} {
        continue
      }
    }
    set far 0.0
    foreach load $loads {
      lassign $load pin x y
      set far [expr {max($far, [repeater_distance $driver_x $driver_y $x $y])}]
    }
    set xs [list $driver_x]
    foreach load $loads {
      lappend xs [lindex $load 1]
    }
    if {$far <= $repeater(reach) || ![repeater_passes_lane [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]} {
      continue
    }
    if {[llength $ports] > 0 && [llength $ports] != 1} {
      error "long net repeaters: [$net getName] has [llength $ports] ports"
    }
    foreach bterm $ports {
      if {[$bterm getIoType] ne "INPUT"} {
        error "long net repeaters: [$net getName] drives the port [$bterm getName]"
      }
    }
    lappend long [list $net $driver_x $driver_y $loads]
  }
  return $long
}

proc long_net_repeaters {} {
  global place route repeater
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  array set repeater [list cell $place(repeater_cell) pitch $place(repeater_pitch_um) \
    reach $place(repeater_reach_um) fanout $place(repeater_fanout) serial 0 insts {} nets {} taps {}]
  set repeater(core) [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]

  # Lanes, memories and the columns between the lanes
  set repeater(lanes) {}
  set repeater(blocks) {}
  set lane_bottom [lindex $repeater(core) 3]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend repeater(blocks) [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    if {[lsearch -exact [hardened_blocks] [[$inst getMaster] getName]] >= 0} {
      lappend repeater(lanes) [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      set lane_bottom [expr {min($lane_bottom, [ord::dbu_to_microns [$box yMin]])}]
    }
  }
  if {[llength $repeater(lanes)] == 0} {
    error "long net repeaters: no hardened block in the design"
  }
  set repeater(lanes) [lsort -real -index 0 $repeater(lanes)]
  set repeater(corridor_y) [expr {([lindex $repeater(core) 1] + $lane_bottom) / 2}]
  set repeater(columns) {}
  set x [lindex $repeater(core) 0]
  foreach lane $repeater(lanes) {
    lappend repeater(columns) [list $x [lindex $lane 0]]
    set x [lindex $lane 1]
  }
  lappend repeater(columns) [list $x [lindex $repeater(core) 2]]

  # Backbones
  set heads {}
  set nets [repeater_long_nets]
  foreach item $nets {
    lassign $item net driver_x driver_y loads
    set loads_sta {}
    foreach load $loads {
      lassign $load name x y
      lappend loads_sta [list [get_pins $name] $x $y]
    }
    set tree [repeater_tree $driver_x $driver_y $loads_sta]
    lassign [repeater_walk $tree] wire pins
    repeater_insert $pins $driver_x $driver_y
    lappend heads [lindex $repeater(insts) end]
  }

  # Antenna diodes
  # Each segment is too long for a gate at its end (200 times the gate area
  # without a diode), and the antenna repair after global route cannot put a
  # diode on a dont_touch net (ODB-0373), so every gate on a backbone gets its
  # diode here.
  set taps [dict create]
  foreach net $repeater(taps) {
    dict set taps [$net getName] 1
  }
  set diode_master [[ord::get_db] findMaster $route(block_antenna_cell)]
  set diodes 0
  foreach net $repeater(nets) {
    if {[dict exists $taps [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set diode [odb::dbInst_create $block $diode_master long_net_diode_$diodes]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }

  # Protection
  # Supplies first, since global_connect skips a dont_touch cell (ODB-0383).
  # Tap nets stay free, so that the repairs can buffer a large group. The
  # repeater at each driver stays free too, because repair_design stops
  # (RSZ-3006) on a net that it buffers when one of its loads is dont_touch.
  global_connect
  set protected 0
  foreach net $repeater(nets) {
    if {![dict exists $taps [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
      incr protected
    }
  }
  foreach inst $repeater(insts) {
    if {[lsearch -exact $heads $inst] < 0} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  puts "long net repeaters: [llength $nets] nets, [llength $repeater(insts)] repeaters\
    ([llength $repeater(taps)] at load groups), $diodes diodes, $protected nets kept from repair"

  # No long net may be left to the repairs.
  foreach item [repeater_long_nets] {
    set net [lindex $item 0]
    if {![$net isDoNotTouch]} {
      error "long net repeaters: [$net getName] still passes a lane unrepeated"
    }
  }
}
