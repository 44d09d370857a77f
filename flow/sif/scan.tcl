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

# Chains 0 to 7 run from scan_in[k] straight into lane 0, along the lanes,
# and from lane 3 through the clk flops of the east strip to scan_out[k].
# No top flop goes before lane 0, because a flop there would rewire a lane
# scan input against the RTL, which the equivalence proof cannot be told
# about. The west strip's clk flops form a chain of their own, and the
# ring_clk flops another, each starting and ending on the west edge.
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
      lappend west $unit
    } else {
      lappend east [list [lindex [inst_center $inst] 1] $unit]
    }
  }
  if {[llength $west] == 0 || [llength $ring] == 0 || [llength $east] == 0} {
    error "a strip without flops: west [llength $west], ring [llength $ring], east [llength $east] units"
  }

  # East strip in bands of equal flop count, from south to north
  set chains $scan(lane_chains)
  set bands [lrepeat $chains {}]
  set total 0
  foreach item $east {
    incr total [llength [lindex $item 1]]
  }
  set before 0
  foreach item [lsort -integer -index 0 $east] {
    set unit [lindex $item 1]
    set band [expr {min($chains - 1, ($before + [llength $unit] / 2) * $chains / $total)}]
    lset bands $band [linsert [lindex $bands $band] end $unit]
    incr before [llength $unit]
  }

  # Chains through the lanes and on through their bands
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set east_flops [scan_walk [lindex $bands $chain] $column]
    # The RTL joins lane 3's scan output to the port, so that net takes a name
    # of its own before the port leaves it. Otherwise the netlist gives it the
    # port's name, and the port a second driver.
    set lane_output [[$last_lane findITerm "$scan(outputs)\[$chain\]"] getNet]
    if {[$lane_output getName] eq "$scan(outputs)\[$chain\]"} {
      $lane_output rename "lane_scan_out_$chain"
    }
    scan_drive_output "$scan(outputs)\[$chain\]" [scan_link $lane_output $east_flops]
    lappend lengths [llength $east_flops]
  }

  # Ring chain and west strip chain
  foreach chain [list $scan(ring_chain) $scan(west_chain)] units [list $ring $west] {
    set flops [scan_walk $units $column]
    set port "$scan(inputs)\[$chain\]"
    scan_drive_output "$scan(outputs)\[$chain\]" [scan_link [scan_port_net $port] $flops]
    lappend lengths [llength $flops]
  }
  puts "scan: top flops by chain $lengths"
  return $lengths
}
