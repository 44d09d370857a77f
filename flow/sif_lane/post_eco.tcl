source flow/reset.tcl

# Slow nets
# A net that extraction shows within a tenth of the cells' slew limit at the
# slow corner has its driver replaced by the next drive strength, or buffered
# at its output. repair_design
# works from estimated wires here and missed such a net (the accumulators'
# write enable, 600 um from one nand3_1) on release 2.0's first pass.
set upsized {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst < $post_eco(slow_net_ns)} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set stronger ""
  if {[regexp {^(.*_)(\d+)$} $master -> stem drive]} {
    foreach size [list [expr {$drive * 2}] [expr {$drive * 4}]] {
      if {[get_lib_cells -quiet */$stem$size] ne ""} {
        set stronger $stem$size
        break
      }
    }
  }
  if {$stronger ne ""} {
    replace_cell [$inst getName] $stronger
    lappend upsized [format "%s %s to %s (%.3f ns)" [$inst getName] $master $stronger $worst]
    continue
  }

  # A cell that comes in one size only gets a buffer at its output, which
  # the placement below makes legal.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $post_eco(slow_net_buffer)] post_eco_slew_[llength $upsized]]
  set output [odb::dbNet_create $block post_eco_slew_net_[llength $upsized]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set box [$inst getBBox]
  $buffer setOrient [$inst getOrient]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend upsized [format "%s %s buffered by %s (%.3f ns)" [$inst getName] $master $post_eco(slow_net_buffer) $worst]
}
puts $report "[llength $upsized] drivers of slow nets upsized or buffered"
foreach line $upsized {
  puts $report "  $line"
}

# Reset network
# The ECO stage's hold repair put a delay cell on a shared branch of the
# reset tree (0.75 ns at slow), which took recovery at the drain's flops to
# -0.372 ns while removal there had 0.48 ns to spare. Such a cell becomes a
# buffer where removal keeps its margin, the reset buffers are then sized for
# recovery, which repair_timing leaves alone, and the reset nets are held out
# of the hold repair that follows.
reset_delay_cells $report $post_eco(setup_keep_ns) $post_eco(hold_margin_ns) $post_eco(reset_buffer)
repair_recovery $report $post_eco(setup_keep_ns) $post_eco(recovery_rounds)

# Delay cells with hold to spare
# The lane's cells stand within 0.05 points of its utilization ceiling, and
# hold repair leaves about 1,200 delay cells, so each sg13g2_dlygate4sd3_1
# that keeps post_eco(swap_hold_ns) of hold as an sg13g2_dlygate4sd2_1, which
# is 0.48 um narrower, takes that cell. The hold repair below sees the result.
set swaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $post_eco(swap_from)} {
    continue
  }
  set name [$inst getName]
  set output [get_pins $name/X]
  if {[get_property $output slack_min] < 2 * $post_eco(swap_hold_ns)} {
    continue
  }
  replace_cell $name $post_eco(swap_to)
  if {[get_property $output slack_min] < $post_eco(swap_hold_ns)} {
    replace_cell $name $post_eco(swap_from)
    continue
  }
  incr swaps
}
puts $report "$swaps delay cells $post_eco(swap_from) to $post_eco(swap_to)"

set held_nets [reset_nets]
set_dont_touch $held_nets
