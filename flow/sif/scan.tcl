# Top scan chains through the lanes, in place of the common stitcher

# The clock port behind a flop, through clock gates and buffers
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 20} {incr depth} {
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
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Units in a zigzag of columns, up and down in turn
proc scan_walk {units column} {
  set walk {}
  foreach unit $units {
    lassign [inst_center [lindex $unit 0]] x y
    set index [expr {$x / $column}]
    lappend walk [list $index [expr {$index % 2 == 0 ? $y : -$y}] $unit]
  }
  set walk [lsort -integer -index 1 $walk]
  set walk [lsort -integer -index 0 $walk]
  set ordered {}
  foreach item $walk {
    lappend ordered {*}[lindex $item 2]
  }
  return $ordered
}

# Links flops from a net and returns the net of the last Q
proc scan_link {previous flops} {
  set block [ord::get_db_block]
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[string map {[ _ ] {} / _} [$inst getName]]"]
      [$inst findITerm Q] connect $previous
    }
  }
  return $previous
}

# Chains 0 to 7 run from scan_in[k] through the clk flops of the west strip
# into lane 0, along the lanes, and from lane 3 through the clk flops of the
# east strip to scan_out[k]. Chain 8 holds the ring_clk flops and starts and
# ends on the west edge.
proc scan_stitch_chains {column_um} {
  global scan floorplan
  set block [ord::get_db_block]
  set column [ord::microns_to_dbu $column_um]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan(lane)} {
      lappend lanes [list [$inst getName] $inst]
    }
  }
  set lanes [lsort -dictionary -index 0 $lanes]
  set first_lane [lindex $lanes 0 1]
  set last_lane [lindex $lanes end 1]
  set west_edge [[$first_lane getBBox] xMin]

  # Units by clock and strip
  set ring {}
  set west {}
  set east {}
  foreach unit [scan_units [scan_flops]] {
    set inst [lindex $unit 0]
    set source [clock_source $inst]
    if {$source eq "ring_clk"} {
      lappend ring $unit
    } elseif {$source ne "clk"} {
      error "flop [$inst getName] is clocked from '$source'"
    } elseif {[lindex [inst_center $inst] 0] < $west_edge} {
      lappend west [list [lindex [inst_center $inst] 1] $unit]
    } else {
      lappend east [list [lindex [inst_center $inst] 1] $unit]
    }
  }

  # Chains 0 to 7, cut in bands from south to north in each strip
  set lengths {}
  set west [lsort -integer -index 0 $west]
  set east [lsort -integer -index 0 $east]
  set chains [expr {$scan(chains) - 1}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port "$scan(inputs)\[$chain\]"
    set west_units {}
    foreach item [lrange $west [expr {$chain * [llength $west] / $chains}] [expr {($chain + 1) * [llength $west] / $chains - 1}]] {
      lappend west_units [lindex $item 1]
    }
    set west_flops [scan_walk $west_units $column]
    set lane_input [$first_lane findITerm $port]
    $lane_input disconnect
    $lane_input connect [scan_link [scan_port_net $port] $west_flops]

    set east_units {}
    foreach item [lrange $east [expr {$chain * [llength $east] / $chains}] [expr {($chain + 1) * [llength $east] / $chains - 1}]] {
      lappend east_units [lindex $item 1]
    }
    set east_flops [scan_walk $east_units $column]
    # The RTL joins lane 3's scan output to the port, so that net takes a name
    # of its own before the port leaves it. Otherwise the netlist gives it the
    # port's name, and the port a second driver.
    set lane_output [[$last_lane findITerm "$scan(outputs)\[$chain\]"] getNet]
    if {[$lane_output getName] eq "$scan(outputs)\[$chain\]"} {
      $lane_output rename "lane_scan_out_$chain"
    }
    scan_drive_output "$scan(outputs)\[$chain\]" [scan_link $lane_output $east_flops]
    lappend lengths [expr {[llength $west_flops] + [llength $east_flops]}]
  }

  # Chain 8 through the ring
  set ring_flops [scan_walk $ring $column]
  set port "$scan(inputs)\[$chains\]"
  scan_drive_output "$scan(outputs)\[$chains\]" [scan_link [scan_port_net $port] $ring_flops]
  lappend lengths [llength $ring_flops]
  puts "scan: top flops by chain $lengths"
  return $lengths
}
