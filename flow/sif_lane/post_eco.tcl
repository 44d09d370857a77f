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
