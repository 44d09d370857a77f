# Top clock tree: the corridor trunk to the lanes, the strips' own trees, and
# delay to match the strips to the lanes' registers

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# A straight run of trunk buffers from one point to another, a buffer every
# step or less; returns the net of the last one, which stands at the end.
proc clock_run {name input x0 y0 x1 y1} {
  global cts
  set steps [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $cts(trunk_step_um))))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    set net [clock_buffer ${name}_$step $cts(trunk_buffer) $x $y $net]
  }
  return $net
}

# Nets behind the clock gates of the given nets
proc clock_gated_nets {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          $gated setSigType CLOCK
          lappend found $gated {*}[clock_gated_nets [list $gated]]
        }
      }
    }
  }
  return $found
}

source flow/sif/clock_procs.tcl


# Loads of clk: the lane pins, and the strips' sinks on either side of the
# die's middle
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set clock_net [[$block findBTerm clk] getNet]
set lane_pins {}
set image_pins {}
set strip_loads(west) {}
set strip_loads(east) {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $floorplan(lane)} {
    lappend lane_pins [list [$inst getName] $iterm]
  } elseif {[[$inst getMaster] isBlock]} {
    dict lappend image_pins [$inst getName] $iterm
  } else {
    lassign [$iterm getAvgXY] found x y
    lappend strip_loads([expr {$x < $middle_x ? "west" : "east"}]) $iterm
  }
}
set lane_pins [lsort -dictionary -index 0 $lane_pins]
foreach item $lane_pins {
  [lindex $item 1] disconnect
}
foreach side {west east} {
  foreach iterm $strip_loads($side) {
    $iterm disconnect
  }
}
dict for {name pins} $image_pins {
  foreach iterm $pins {
    $iterm disconnect
  }
}

# Trunk
# The root stands above the clock pin in the middle of the corridor. A
# centre node midway between lanes 1 and 2 feeds a west node between lanes 0
# and 1 and an east node between lanes 2 and 3, so each pair of neighbours
# shares the trunk up to its node, and every lane pin sees the same number of
# buffers and the same length of wire.
set lane_y [ord::dbu_to_microns [lindex [[[lindex $lane_pins 0 1] getInst] getLocation] 1]]
set trunk_y [expr {([ord::dbu_to_microns [$core yMin]] + $lane_y) / 2}]
set pin_x {}
foreach item $lane_pins {
  lassign [[lindex $item 1] getAvgXY] found x y
  lappend pin_x [ord::dbu_to_microns $x]
}
lassign $pin_x x0 x1 x2 x3
lassign [[$block findBTerm clk] getFirstPinLocation] found clock_x clock_y
set clock_x [ord::dbu_to_microns $clock_x]
set node_x(centre) [expr {($x1 + $x2) / 2}]
set node_x(west) [expr {($x0 + $x1) / 2}]
set node_x(east) [expr {($x2 + $x3) / 2}]

set root [clock_buffer clk_trunk_root $cts(root_buffer) $clock_x $trunk_y $clock_net]
set node(centre) [clock_run clk_trunk_centre $root $clock_x $trunk_y $node_x(centre) $trunk_y]
foreach side {west east} {
  set node($side) [clock_run clk_trunk_$side $node(centre) $node_x(centre) $trunk_y $node_x($side) $trunk_y]
}
foreach index {0 1 2 3} x $pin_x side {west west east east} {
  set net [clock_run clk_trunk_lane$index $node($side) $node_x($side) $trunk_y $x $trunk_y]
  [lindex $lane_pins $index 1] connect $net
}

# Strip branches
# Each strip's sinks hang on a run from its node to the middle of the
# strip's sinks, where the tree builder makes their own tree.
set tree_nets {}
foreach side {west east} {
  set sum 0
  foreach iterm $strip_loads($side) {
    lassign [$iterm getAvgXY] found x y
    incr sum $x
  }
  set strip_x [ord::dbu_to_microns [expr {$sum / [llength $strip_loads($side)]}]]
  set strip_net($side) [clock_run clk_strip_$side $node($side) $node_x($side) $trunk_y $strip_x $trunk_y]
  foreach iterm $strip_loads($side) {
    $iterm connect $strip_net($side)
  }
  lappend tree_nets $strip_net($side)
}
# Image memories
# The tree builder would give the memories a tree of their own, earlier than
# the registers, so each memory gets its own run from the east node instead
# and is balanced below like any other branch.
set image_index 0
set image_heads {}
dict for {name pins} $image_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set net [clock_run clk_image$image_index $node(east) $node_x(east) $trunk_y $x $trunk_y]
  if {abs([ord::dbu_to_microns $y] - $trunk_y) > $cts(trunk_step_um) / 2} {
    set net [clock_run clk_image${image_index}_north $net $x $trunk_y $x [ord::dbu_to_microns $y]]
  }
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend image_heads [list clk_image${image_index}_1/A [$net getName]]
  incr image_index
}

set ring_net [[$block findBTerm ring_clk] getNet]
lappend tree_nets $ring_net
lappend tree_nets {*}[clock_gated_nets $tree_nets]
set tree_names [lmap net $tree_nets {$net getName}]
puts "clock trunk built, trees on [llength $tree_names] nets"

clock_tree_synthesis -clk_nets [join $tree_names " "] -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter_um) \
  -distance_between_buffers $cts(buffer_distance_um) -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# The strips' trees come out later than the lanes' registers, which are
# the arrival at a lane's clock pin plus the lane's own insertion. Every
# branch is delayed at its head until its sinks' mean arrival meets the
# latest branch: delay cells while they fit, then buffers for the rest.
set insertion [lane_insertion]
set branches {}
foreach side {west east} {
  lappend branches [list clk_strip_${side}_1/A strip [$strip_net($side) getName]]
}
foreach head $image_heads {
  lappend branches [list {*}[lindex $head 0] strip [lindex $head 1]]
}
foreach index {0 1 2 3} {
  lappend branches [list clk_trunk_lane${index}_1/A lane [lindex $lane_pins $index 0]/clk]
}
set target 0.0
foreach branch $branches {
  set target [expr {max($target, [branch_arrival {*}[lrange $branch 1 2]])}]
}

set serial 0
foreach branch $branches {
  balance_branch $branch $target {estimate_parasitics -placement}
}
