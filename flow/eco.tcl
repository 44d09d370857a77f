# Hold and load repair on the global-route database, judged on the extracted
# parasitics of its first detailed route (SPEF)
source flow/routed.tcl
open_routed $::env(INPUT)
set block [ord::get_db_block]

proc microns {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Signal nets whose far loads lie more than eco(split_um) from the driver,
# each as {net driver far_loads}
proc long_nets {} {
  global block eco
  set limit [ord::microns_to_dbu $eco(split_um)]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net isSpecial]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    if {[llength [get_property [get_pins [pin_name $driver]] clocks]] > 0} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found && abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far $bterm
      }
    }
    if {[llength $far] > 0} {
      lappend nets [list $net $driver $far]
    }
  }
  return $nets
}

# Timing and load summary of the current parasitics
proc report_eco {handle label} {
  global kit
  puts $handle $label
  foreach corner $kit(corners) {
    puts $handle [format "  %s setup_wns_ns %.3f hold_wns_ns %.3f" $corner \
      [expr {1e9 * [sta::worst_slack_scene $corner max]}] [expr {1e9 * [sta::worst_slack_scene $corner min]}]]
  }
  puts $handle [format "  hold_tns_ns %.3f" [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
  puts $handle "  capacitance_violations [sta::max_capacitance_violation_count]"
  puts $handle "  long_nets [llength [long_nets]]"
  flush $handle
}

set report [open $out/eco.rpt w]
set report [open $out/eco.rpt w]
read_corner_spefs $::env(SPEF) $out/eco
report_eco $report "routed layout"

# Cells that stay where they are
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
global_route -start_incremental

# Long nets
# Chain nets that cross the lane loaded their drivers with up to 380 fF of
# extracted wire against a 300 fF limit, while repair after global route
# read them about 30% lighter. Each such net gets a buffer half way from its
# driver to its far loads.
set splits 0
foreach item [long_nets] {
  lassign $item net driver far
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach term $far {
    if {[string match *dbBTerm* $term]} {
      lassign [$term getFirstPinLocation] found x y
      lappend pins [get_ports [$term getName]]
    } else {
      lassign [$term getAvgXY] found x y
      lappend pins [get_pins [pin_name $term]]
    }
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
  set net_args {}
  if {[llength $pins] > 1} {
    set net_args [list -net [get_nets [$net getName]]]
  }
  insert_buffer -buffer_cell $eco(split_buffer) {*}$net_args -load_pins $pins \
    -location [list [microns $x] [microns $y]] -buffer_name eco_split_$splits -net_name eco_split_net_$splits
  incr splits
}

# Memory read pins
# Repair after global route put the first buffer of some read data nets up
# to 150 um from the memory's pin, which loads the pin with up to 70 fF of
# extracted wire against its 64 fF limit. Each memory output whose nearest
# load lies beyond eco(macro_reach_um) gets a buffer eco(macro_buffer_um)
# from its pin, on the way to its loads.
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
      lappend pins [get_pins [pin_name $load]]
      incr sum_x $x
      incr sum_y $y
    }
    if {$nearest eq "" || $nearest <= [ord::microns_to_dbu $eco(macro_reach_um)]} {
      continue
    }
    set dx [expr {double($sum_x) / [llength $pins] - $pin_x}]
    set dy [expr {double($sum_y) / [llength $pins] - $pin_y}]
    set length [expr {max(1.0, hypot($dx, $dy))}]
    set step [ord::microns_to_dbu $eco(macro_buffer_um)]
    set x [expr {round($pin_x + $dx / $length * $step)}]
    set y [expr {round($pin_y + $dy / $length * $step)}]
    set net_args {}
    if {[llength $pins] > 1} {
      set net_args [list -net [get_nets [$net getName]]]
    }
    insert_buffer -buffer_cell $eco(macro_buffer) {*}$net_args -load_pins $pins \
      -location [list [microns $x] [microns $y]] -buffer_name eco_macro_$macro_buffers -net_name eco_macro_net_$macro_buffers
    incr macro_buffers
  }
}

# Hold
repair_timing -hold -hold_margin $eco(hold_margin_ns) -setup_margin $eco(setup_keep_ns)

# Endpoints that hold repair leaves
# repair_timing can stop with a few endpoints still short of the margin
# (RSZ-0064). Each gets one delay cell in front of its pin, where setup has
# room for it.
set delays 0
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $eco(hold_margin_ns) \
  -group_path_count 1000 -endpoint_path_count 1] {
  if {![sta::Pin_is_top_level_port [$path pin]]} {
    lappend endpoints [get_full_name [$path pin]]
  }
}
foreach name $endpoints {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  if {$setup < $eco(delay_setup_ns)} {
    puts "eco: $name keeps its hold miss, setup slack $setup ns"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $eco(delay_cell) -load_pins [list $pin] \
    -location [list [microns $x] [microns $y]] -buffer_name eco_hold_$delays -net_name eco_hold_net_$delays
  incr delays
}
repair_timing -setup -setup_margin 0 -skip_buffer_removal

# Placement of the new cells
# Unchanged cells are locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    $inst setPlacementStatus [lindex [dict get $masters $name] 1]
  }
}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

# Antennas
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
write_stage 6_eco

# The estimate after an incremental global route reads hold up to 0.45 ns
# worse than a fresh global route of the same database, so only the counts
# are reported here. The routed result is judged by sign-off.
puts $report "$splits split buffers, $macro_buffers memory output buffers, $delays delay cells"
close $report
exec cat $out/eco.rpt >@ stdout
