# Placed-design checks for CI: constraints, macros and supplies
source flow/open.tcl
open_design $::env(INPUT)
set failures {}
set block [ord::get_db_block]

# Constraints
# Every warning of read_sdc counts, because a pattern that matches nothing
# only warns.
foreach line [split $sdc_messages "\n"] {
  if {[string match {*WARNING STA*} $line]} {
    lappend failures "constraints: $line"
  }
}
# Spare flops have their clock tied low, so they are unclocked by design and
# are left out here. Any other pin that check_setup lists fails.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [utl::redirectStringEnd]
set spare_pins 0
foreach line [split $setup_messages "\n"] {
  if {[regexp {^\s+(\S+)} $line -> pin]} {
    if {[string match spare_* $pin]} {
      incr spare_pins
    } else {
      lappend failures "constraints: check_setup lists $pin"
    }
  } elseif {[string match Warning* $line] && ![string match *unclocked* $line]} {
    lappend failures "constraints: $line"
  }
}
puts "check_setup: $spare_pins spare flop pins left out"


# Placement
if {[catch {check_placement -verbose} error]} {
  lappend failures "placement: $error"
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  lappend failures "placement: $unplaced instances are not placed"
}

# Macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend failures "supply net $net is missing"
  } elseif {[catch {check_power_grid -net $net} error]} {
    lappend failures "supply net $net: $error"
  }
}

# Verdict
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: constraints, placement, macros and supplies pass"
