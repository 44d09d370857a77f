# Corridor repeaters on long top nets
# Nets from the west strip to the east strip, and the lanes' south pins to
# either strip, can only run along the corridor, since every lane blocks
# Metal1 to Metal5. Repair puts its repeaters on the straight line between
# the pins, which lies over a lane, and the legalizer then cannot place them.
# Each net whose far loads lie more than groute(repeater_um) from its driver,
# past a lane, gets repeaters in the corridor instead, at most that far apart.

proc crosses_lane {x0 x1} {
  global lane_spans
  set low [expr {min($x0, $x1)}]
  set high [expr {max($x0, $x1)}]
  foreach span $lane_spans {
    lassign $span lane_x0 lane_x1
    if {min($high, $lane_x1) - max($low, $lane_x0) > [ord::microns_to_dbu 100]} {
      return 1
    }
  }
  return 0
}

proc corridor_long_nets {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit && [crosses_lane $driver_x $x]} {
        lappend far $iterm
      }
    }
    if {[llength $far] > 0} {
      lappend nets [list $net $driver $far]
    }
  }
  return $nets
}

# Repeaters go in through the resizer on placement parasitics. Made in the
# database, they left the estimator inconsistent for the repair that follows
# (EST-0104), and on global-route parasitics insert_buffer took over 20
# minutes for them.
estimate_parasitics -placement
set block [ord::get_db_block]
set lane_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(lane)} {
    set box [$inst getBBox]
    lappend lane_spans [list [$box xMin] [$box xMax]]
  }
}
if {[llength $lane_spans] != 4} {
  error "corridor repeaters: [llength $lane_spans] lanes found"
}
set core [$block getCoreArea]
set corridor_y [expr {[$core yMin] + [ord::microns_to_dbu [expr {$floorplan(corridor_rows) * 3.78 / 2}]]}]
set limit [ord::microns_to_dbu $groute(repeater_um)]
set repeaters 0
for {set round 0} {$round < 20} {incr round} {
  set nets [corridor_long_nets $limit]
  puts "corridor repeaters: round $round, [llength $nets] long nets"
  if {[llength $nets] == 0} {
    break
  }
  foreach item $nets {
    lassign $item net driver far
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
    }
    set target_x [expr {$sum_x / [llength $far]}]

    # The next repeater stands in the corridor, one reach from the driver
    # along the wire's path down to the corridor and along it.
    set drop [expr {abs($driver_y - $corridor_y)}]
    set step [expr {max([ord::microns_to_dbu 100], $limit - $drop)}]
    set step [expr {min($step, abs($target_x - $driver_x))}]
    set x [expr {$driver_x + ($target_x > $driver_x ? $step : -$step)}]
    set pins {}
    foreach iterm $far {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set net_args {}
    if {[llength $pins] > 1} {
      set net_args [list -net [get_nets [$net getName]]]
    }
    insert_buffer -buffer_cell $groute(repeater) {*}$net_args -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $corridor_y]] \
      -buffer_name corridor_repeater_$repeaters -net_name corridor_net_$repeaters
    incr repeaters
  }
}
puts "corridor repeaters: $repeaters in $round rounds"
if {[llength [corridor_long_nets $limit]] > 0} {
  error "corridor repeaters: long nets remain after $round rounds"
}
# Slew and load repair on the repeated nets, ahead of the repair after
# global route: that repair legalizes its own buffers within 240 um, and a
# buffer it puts over a lane is further than that from any row (DPL-0036).
# Here the legalizer that follows may move them up to 800 um.
repair_design -slew_margin $route(slew_margin_pct) -cap_margin $route(cap_margin_pct)
detailed_placement -max_displacement $groute(max_displacement_um)
global_connect
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $out/groute_congestion_repeaters.rpt
estimate_parasitics -global_routing
