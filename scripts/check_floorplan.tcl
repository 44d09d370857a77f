# Holds a placed level and its flow settings to the specification's floorplan
# and scan targets (openroad -exit scripts/check_floorplan.tcl, with LEVEL,
# INPUT and optionally SETTINGS in the environment)

set level $::env(LEVEL)
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/settings.tcl"}]
source $settings_file
read_db $::env(INPUT)
set block [ord::get_db_block]
set failures {}
set passes {}

proc expect {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    lappend ::passes $what
  } else {
    lappend ::failures $what
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  return [lindex [$pin getBoxes] 0]
}

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

# Repair may put buffers between a flop and the next scan input or the port.
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc buffered_loads {net} {
  set loads {}
  foreach each [buffered_nets $net] {
    lappend loads {*}[$each getITerms]
  }
  return $loads
}

# Verdict, after a level's own checks
proc verdict {} {
  foreach item $::passes {
    puts "pass  $item"
  }
  foreach item $::failures {
    puts "FAIL  $item"
  }
  if {[llength $::failures] > 0} {
    puts "check_floorplan: [llength $::failures] of [expr {[llength $::passes] + [llength $::failures]}] failed"
    exit 1
  }
  puts "check_floorplan: all [llength $::passes] pass"
  exit 0
}

# The clock port behind a flop, through buffers and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 20 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
  return {}
}

# Top: pin sides and scan chains
# Chains 0 to 7 enter lane 0 from scan_in with no top flop before it, pass
# the lanes in order and end in the east strip. Chain 8 holds the ring_clk
# flops and chain 9 the west strip's clk flops.
if {$level eq "sif"} {
  set chains 10
  set lane_chains 8
  set ring_chain 8
  set west_chain 9
  expect {$scan(chains) == $chains && $scan(lane_chains) == $lane_chains && $scan(ring_chain) == $ring_chain && $scan(west_chain) == $west_chain} \
    "settings ask for $chains chains, $lane_chains through the lanes, the ring on $ring_chain and the west strip on $west_chain"

  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan(lane)} {
      lappend lanes [list [$inst getName] $inst]
    }
  }
  set lanes [lmap item [lsort -dictionary -index 0 $lanes] {lindex $item 1}]
  expect {[llength $lanes] == 4} "four lanes ([llength $lanes] found)"
  set west_edge [[[lindex $lanes 0] getBBox] xMin]
  set east_edge [[[lindex $lanes end] getBBox] xMax]
  set die [$block getDieArea]

  # Pins
  set misplaced {}
  set sides {
    west {echo_* ring_* rst_n scan_en scan_mode scan_in* {scan_out\[8\]} {scan_out\[9\]}}
    east {img_* {scan_out\[[0-7]\]}}
    south {clk}
  }
  foreach {side patterns} $sides {
    foreach name [ports $patterns] {
      set box [pin_box $name]
      switch $side {
        west { set placed [expr {[$box xMin] == [$die xMin]}] }
        east { set placed [expr {[$box xMax] == [$die xMax]}] }
        south { set placed [expr {[$box yMin] == [$die yMin]}] }
      }
      if {!$placed} {
        lappend misplaced $name
      }
    }
  }
  set port_count [llength [ports "*"]]
  set listed [llength [ports [concat {*}[dict values $sides]]]]
  expect {[llength $misplaced] == 0 && $listed == $port_count} \
    "pins on their edges ([llength $misplaced] misplaced: [lrange $misplaced 0 4], [expr {$port_count - $listed}] on no edge)"

  # Every flop a scan flop
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock]} {
      continue
    }
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
      lappend flops $inst
    }
  }
  set plain 0
  foreach inst $flops {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      incr plain
    }
  }
  expect {$plain == 0} "every flop is a scan flop ($plain are not)"

  # Chains, traced through buffers, flops and lanes
  set visited [dict create]
  set broken {}
  set east_lengths {}
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      lappend broken "$chain has no ports"
      lappend lengths 0
      continue
    }
    set net [$input getNet]
    set stops {}
    while {1} {
      set next {}
      foreach iterm [buffered_loads $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
          lappend next $iterm
        }
      }
      if {[llength $next] != 1} {
        if {[llength $next] > 1} {
          lappend broken "$chain forks after [llength $stops] stops"
        }
        break
      }
      set iterm [lindex $next 0]
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set pin [[$iterm getMTerm] getName]
        lappend stops [list lane $inst $pin]
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      } else {
        if {[dict exists $visited $inst]} {
          lappend broken "$chain meets [$inst getName] again"
          break
        }
        dict set visited $inst $chain
        set x [lindex [$inst getLocation] 0]
        lappend stops [list flop $inst [clock_port $inst] [expr {$x < $west_edge ? "west" : ($x >= $east_edge ? "east" : "lanes")}]]
        set net [[$inst findITerm Q] getNet]
      }
      if {$net eq "NULL"} {
        break
      }
    }
    if {$net eq "NULL" || [lsearch -exact [buffered_nets $net] [$output getNet]] < 0} {
      lappend broken "$chain does not reach scan_out\[$chain\]"
    }

    # Stops expected on each kind of chain
    set lane_stops {}
    set flop_stops {}
    foreach stop $stops {
      if {[lindex $stop 0] eq "lane"} {
        lappend lane_stops $stop
      } else {
        lappend flop_stops $stop
      }
    }
    if {$chain < $lane_chains} {
      set expected [lmap lane $lanes {list lane $lane "scan_in\[$chain\]"}]
      if {[lrange $stops 0 [expr {[llength $lanes] - 1}]] ne $expected || [llength $lane_stops] != [llength $lanes]} {
        lappend broken "$chain does not enter the lanes in order from scan_in\[$chain\]"
      }
      set where {clk east}
      lappend east_lengths [llength $flop_stops]
    } else {
      if {[llength $lane_stops] > 0} {
        lappend broken "$chain passes a lane"
      }
      set where {clk west}
      if {$chain == $ring_chain} {
        set where {ring_clk west}
      }
    }
    foreach stop $flop_stops {
      if {[lrange $stop 2 3] ne $where} {
        lappend broken "$chain holds [[lindex $stop 1] getName] on [lrange $stop 2 3]"
        break
      }
    }
    set last [lindex $stops end]
    if {[lindex $last 0] eq "flop" && [string match *.meta* [[lindex $last 1] getName]]} {
      lappend broken "$chain ends on a synchronizer"
    }
    lappend lengths [llength $flop_stops]
  }
  set west_flops 0
  foreach inst $flops {
    if {[lindex [$inst getLocation] 0] < $west_edge && [clock_port $inst] eq "clk"} {
      incr west_flops
    }
  }
  expect {[llength $broken] == 0} "chains run from scan_in to scan_out as planned (broken: [lrange $broken 0 4])"
  expect {[dict size $visited] == [llength $flops]} "all [llength $flops] flops on a chain ([dict size $visited] found)"
  expect {[lindex $lengths $west_chain] == $west_flops} "chain $west_chain holds all $west_flops clk flops of the west strip"
  if {[llength $east_lengths] == $lane_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$east_lengths] - [tcl::mathfunc::min {*}$east_lengths]}]
    expect {$spread <= 2} "east strip shared evenly among chains 0 to [expr {$lane_chains - 1}] (top flops by chain $lengths)"
  }
  verdict
}

# Lane targets
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
# A placed lane may sit up to 3 points under the target, since the tree and
# hold repair add about 2 points after placement.
set utilization_target 54.0
set utilization_below 3.0
set utilization_above 1.0
set memory_gap_um 60.0
set min_halo_um 5.0
set chains 8
set west_ports {ech_i_* drn_i_* scan_in*}
set east_ports {ech_o_* drn_o_* scan_out*}
set south_ports {clk rst_n bist_* drn_hold ping_done lane_id*}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_layer TopMetal1

set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization: cells without fill, decap and spares, plus memories, over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]] && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
expect {$utilization >= $utilization_target - $utilization_below && $utilization <= $utilization_target + $utilization_above} \
  [format "utilization %.1f%% within %.0f%% -%.0f +%.0f" $utilization $utilization_target $utilization_below $utilization_above]
expect {abs($floorplan(utilization_pct) - $utilization_target) < 0.01} \
  "settings aim at $utilization_target% utilization"

# Memories: echo banks at the north edge in R0, accumulators at the south edge in MX
set echo {}
set accumulators {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  if {[string match *echo* [$inst getName]]} {
    lappend echo $inst
  } elseif {[string match *acc* [$inst getName]]} {
    lappend accumulators $inst
  }
}
expect {[llength $echo] == 2 && [llength $accumulators] == 2} "two echo banks and two accumulators"
foreach inst $echo {
  set box [$inst getBBox]
  expect {[$inst getOrient] eq "R0"} "[$inst getName] in R0"
  expect {[$box yMax] == [$core yMax]} "[$inst getName] against the north core edge"
}
foreach inst $accumulators {
  set box [$inst getBBox]
  expect {[$inst getOrient] eq "MX"} "[$inst getName] in MX"
  expect {[$box yMin] == [$core yMin]} "[$inst getName] against the south core edge"
}
expect {$floorplan(north_orient) eq "R0" && $floorplan(south_orient) eq "MX"} "settings turn the memories R0 north and MX south"
foreach row [list $echo $accumulators] {
  if {[llength $row] != 2} {
    continue
  }
  set boxes [lsort -integer -index 0 [lmap inst $row {set box [$inst getBBox]; list [$box xMin] [$box xMax]}]]
  set gap [um [expr {[lindex $boxes 1 0] - [lindex $boxes 0 1]}]]
  expect {abs($gap - $memory_gap_um) <= 1.0} [format "memory gap %.2f um" $gap]
  expect {[lindex $boxes 0 0] == [$core xMin] && [lindex $boxes 1 1] == [$core xMax]} "memories flush with the west and east core edges"
}

# Keep-outs: no cell closer to a memory than the halo
expect {$floorplan(macro_halo) >= $min_halo_um} "settings keep a halo of at least $min_halo_um um"
set halo [ord::microns_to_dbu [expr {$floorplan(macro_halo) - 0.01}]]
set intruders 0
foreach memory [concat $echo $accumulators] {
  set box [$memory getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
expect {$intruders == 0} "no cell inside a memory halo ($intruders found)"

# Pins: sides, equal heights across the lane, south pins between the accumulators
set misplaced {}
foreach name [ports $west_ports] {
  if {[[pin_box $name] xMin] != [$die xMin]} {
    lappend misplaced $name
  }
}
foreach name [ports $east_ports] {
  if {[[pin_box $name] xMax] != [$die xMax]} {
    lappend misplaced $name
  }
}
set south_x0 [$die xMax]
set south_x1 [$die xMin]
foreach inst $accumulators {
  set box [$inst getBBox]
  set south_x0 [expr {min($south_x0, [$box xMax])}]
  set south_x1 [expr {max($south_x1, [$box xMin])}]
}
foreach name [ports $south_ports] {
  set box [pin_box $name]
  if {[$box yMin] != [$die yMin] || [$box xMin] < $south_x0 || [$box xMax] > $south_x1} {
    lappend misplaced $name
  }
}
expect {[llength $misplaced] == 0} "pins on their edges ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
set uneven {}
foreach west [ports $west_ports] {
  set east [string map {_i_ _o_ scan_in scan_out} $west]
  if {[$block findBTerm $east] eq "NULL" || [[pin_box $west] yMin] != [[pin_box $east] yMin]} {
    lappend uneven $west
  }
}
expect {[llength $uneven] == 0} "chain pins at equal heights west and east ([llength $uneven] uneven: [lrange $uneven 0 4])"

# Routing layers: signals on Metal1 to Metal5, supply pins on TopMetal1
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $grid_layer} {
          lappend high "[$bterm getName]:$layer"
        }
      } elseif {$layer ni $signal_layers} {
        lappend high "[$bterm getName]:$layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $signal_layers && ![$shape isVia]} {
      lappend high "[$net getName]:$layer"
      break
    }
  }
}
expect {[llength $high] == 0} "signals on Metal1 to Metal5 and supply pins on $grid_layer ([lrange $high 0 4])"
foreach setting {signal_layers clock_layers} {
  lassign [split $route($setting) -] bottom top
  expect {[lsearch $signal_layers $bottom] >= 0 && [lsearch $signal_layers $top] >= 0} "settings route $setting on $route($setting)"
}

# Scan chains: every flop on one of eight balanced chains from scan_in to scan_out
# Spare flops stay off the chains, with every input tied.
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL" && ![[$inst getMaster] isBlock]} {
    lappend flops $inst
  }
}
set plain 0
foreach inst $flops {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    incr plain
  }
}
expect {$plain == 0} "every flop is a scan flop ($plain are not)"
expect {$scan(chains) == $chains} "settings ask for $chains chains"

set visited [dict create]
set lengths {}
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    lappend broken $chain
    continue
  }
  set net [$input getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach iterm [buffered_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [dict exists $visited $next]} {
      break
    }
    dict set visited $next 1
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set reached [expr {[lsearch -exact [buffered_nets $net] [$output getNet]] >= 0}]
  if {!$reached} {
    lappend broken $chain
  }
  if {$last ne "" && [string match *.meta* [$last getName]]} {
    lappend broken "$chain ends on a synchronizer"
  }
  lappend lengths $length
}
expect {[llength $broken] == 0} "chains run from scan_in to scan_out (broken: $broken)"
expect {[dict size $visited] == [llength $flops]} "all [llength $flops] flops on a chain ([dict size $visited] found)"
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  expect {$spread <= 2} "chains balanced (lengths $lengths)"
}

verdict
