# Global placement, scan stitching, electrical repair and legal placement
source flow/open.tcl
source flow/scan.tcl
source flow/spares.tcl

# A level's own stitcher, spare groups, memory hold cells and long-net
# repeaters replace or add to the common procs.
foreach script {scan spares memory_hold repeaters} {
  if {[file exists flow/$level/$script.tcl]} {
    source flow/$level/$script.tcl
  }
}
open_design $::env(INPUT)

set_dont_use $place(dont_use)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# Registers at the memory pins
# A read takes most of the cycle, so the register that takes a memory's read
# data sits in the nearest free row outside the keep-out at its DOUT pin. A
# register that shares a net with a DIN pin (the accumulators' sums) goes
# beside that pin the same way, since the adder then drives one spot. They
# stay fixed through global placement, so that the logic gathers around them.
proc memory_pin_registers {} {
  global settings
  set block [ord::get_db_block]
  set placed {}
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $settings(macros) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || ![string match *_DOUT* $pin] && ![string match *_DIN* $pin]} {
        continue
      }
      set flops {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [$other isInputSignal] && [[$other getMTerm] getName] eq "D"} {
          lappend flops [$other getInst]
        }
      }
      if {[llength $flops] != 1} {
        continue
      }
      set flop [lindex $flops 0]
      lassign [$iterm getAvgXY] found x y
      set upward [expr {$y > ([$box yMin] + [$box yMax]) / 2}]
      set spot [free_spot $taken $box $upward $x [[$flop getMaster] getWidth]]
      if {![llength $spot]} {
        error "no row beside [$inst getName]/$pin"
      }
      lassign $spot row_y spot_x orient
      dict lappend taken $row_y [list $spot_x [expr {$spot_x + [[$flop getMaster] getWidth]}]]
      $flop setOrient $orient
      $flop setLocation $spot_x $row_y
      $flop setPlacementStatus FIRM
      lappend placed $flop
    }
  }
  puts "registers at memory pins: [llength $placed]"
  return $placed
}

# Nearest free site run for a cell of WIDTH in the rows beside a memory edge,
# as row y, x and orientation
proc free_spot {taken box upward x width} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$upward && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    } elseif {!$upward && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 3]
  set best {}
  foreach entry $rows {
    lassign $entry distance row
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [$row_box yMin]
    set origin [$row_box xMin]
    set start [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step < 12} {incr step} {
      foreach sign {1 -1} {
        set spot_x [expr {$start + $sign * $step * $site * 8}]
        if {$spot_x < $origin || $spot_x + $width > [$row_box xMax]} {
          continue
        }
        set free 1
        if {[dict exists $taken $row_y]} {
          foreach span [dict get $taken $row_y] {
            if {$spot_x < [lindex $span 1] && $spot_x + $width > [lindex $span 0]} {
              set free 0
            }
          }
        }
        if {!$free} {
          continue
        }
        set cost [expr {abs($spot_x + $width / 2 - $x) + $distance}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $row_y $spot_x [$row getOrient]]
        }
      }
    }
  }
  return [lrange $best 1 end]
}

set pin_registers [memory_pin_registers]

# Global placement
set placement_args [list -density $place(density) -skip_io]
lappend placement_args [expr {$place(timing_driven) ? "-timing_driven" : "-disable_timing_driven"}]
global_placement {*}$placement_args

foreach flop $pin_registers {
  $flop setPlacementStatus PLACED
}

# Fences serve global placement only. Repair buffers join no group, and the
# legalizer keeps every other cell out of a fence (DPL-0036), so they go here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Scan chains
scan_stitch_chains $place(scan_column_um)

# Port buffers
# Every chain input gets a delay cell in place of its buffer, because a hop
# between lanes sees the derate on the clock paths that the two lanes do not
# share. Setup repair runs without buffer removal, so that it keeps them.
buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)
set delay_master [[ord::get_db] findMaster $place(chain_delay_cell)]
set chain_delays 0
foreach port [get_ports -quiet $place(chain_inputs)] {
  foreach iterm [[[sta::sta_to_db_port $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst swapMaster $delay_master
      incr chain_delays
    }
  }
}
puts "chain input delay cells: $chain_delays"

# Memory input hold cells of a level that asks for them
if {[info procs memory_hold_cells] ne ""} {
  memory_hold_cells
}

# Repeaters of a level's long nets, which every later repair leaves alone
if {[info procs long_net_repeaters] ne ""} {
  long_net_repeaters
}

# Electrical and setup repair
# Setup is repaired here against ideal clocks already, since fanout repair
# leaves long chains of small buffers that the tree stage would inherit.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Spares
spare_groups_place

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
write_stage 4_place
source flow/report.tcl
report_stage place
