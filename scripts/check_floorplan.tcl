# Holds a placed lane and its flow settings to the specification's floorplan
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

# Targets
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

# Verdict
foreach item $passes {
  puts "pass  $item"
}
foreach item $failures {
  puts "FAIL  $item"
}
if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] of [expr {[llength $passes] + [llength $failures]}] failed"
  exit 1
}
puts "check_floorplan: all [llength $passes] pass"
