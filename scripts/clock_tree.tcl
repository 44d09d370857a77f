# Clock insertion and spread at the slow corner (sta -exit scripts/clock_tree.tcl, inputs as in scripts/flat_design.tcl, USED an optional list of spares that an ECO used)
source scripts/flat_design.tcl

set check clock_tree
read_flat_design $check slow
set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk"}]
if {[get_clocks -quiet $clock_name] eq ""} {
  check_fail $check "no clock $clock_name"
}

# Only a clock net without parasitics moves the arrivals.
set missing {}
foreach item [unannotated_loads $check] {
  lassign $item driver load
  set pin [get_pins -quiet $load]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $load]]
  }
  if {[sta::is_clock $pin]} {
    lappend missing $item
    puts "  no parasitics from $driver to $load"
  }
}
set clock_port [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]

# The tree is measured as built, so the timing derates are taken off.
unset_timing_derate
sta::worst_slack_cmd max

# A clock gate's clock pin is no sink: it drives the clock on.
proc is_clock_gate {pin} {
  foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 1
    }
  }
  return 0
}

# Sinks: every flop and macro clock pin, each with its level and kind
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
set arrivals {}
set sink_cells {}
set gates 0
set other_clocks 0
foreach pin [sta::all_registers -clock_pins] {
  if {[is_clock_gate $pin]} {
    incr gates
    continue
  }
  set time [rise_arrival $pin $clock_name]
  if {$time eq ""} {
    incr other_clocks
    continue
  }
  set name [get_full_name $pin]
  set group $::env(TOP)
  foreach block $blocks {
    if {[string match $block/* $name]} {
      set group $block
    }
  }
  if {[get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} {
    append group " memories"
  } else {
    append group " flops"
  }
  lappend arrivals [list $time $name $group]
  dict set sink_cells [get_full_name [$pin instance]] 1
}
if {![llength $arrivals]} {
  check_fail $check "no flop or macro is clocked by $clock_name"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set spread [expr {$latest - $earliest}]
puts [format "clock_tree: %d sinks of %s, %d clock gates, %d register pins that it does not reach" \
  [llength $arrivals] $clock_name $gates $other_clocks]
puts [format "  earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "  latest %.3f ns at %s" $latest $latest_pin]

set groups [dict create]
foreach item $arrivals {
  dict lappend groups [lindex $item 2] [lindex $item 0]
}
foreach key [lsort [dict keys $groups]] {
  set times [dict get $groups $key]
  puts [format "  %s: %d pins from %.3f to %.3f ns" $key [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set failures {}

# Spare flops that an ECO used
# They take their clock from a leaf like any other flop, so each must be a sink
# here.
if {[info exists ::env(USED)]} {
  set used_flops {}
  foreach entry [read_used_spares $check $::env(USED)] {
    lassign $entry name master
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      check_fail $check "$name of $::env(USED) is not in the netlist"
    }
    if {[get_property $cell ref_name] ne $master} {
      check_fail $check "$name is a [get_property $cell ref_name] in the netlist, not a $master"
    }
    if {![string match sg13g2_*df* $master]} {
      continue
    }
    lappend used_flops $name
    if {![dict exists $sink_cells $name]} {
      puts "  used spare flop $name is no sink of $clock_name"
      lappend failures "$name no sink"
    }
  }
  puts "  used spare flops of $::env(USED): [expr {[llength $used_flops] ? [join $used_flops {, }] : "none"}]"
}

if {[llength $missing]} {
  lappend failures "[llength $missing] clock loads without parasitics"
}
set block_limit 3.0
set spread_limit 0.7
if {[llength $blocks]} {
  set insertion_limit 5.1
} else {
  set insertion_limit $block_limit
}

# Insertion from the level's own clock pin
lappend figures [format "insertion %.3f ns from %s (limit %.1f)" $latest $clock_port $insertion_limit]
if {$latest > $insertion_limit} {
  lappend failures "insertion"
}

# Insertion inside each block, from the first loads of its clock pin
# The pin is timed at its first loads inside the block, which leaves out the
# few microns of wire between the pin and them.
# A clock that has no pin on the blocks (ring_clk) is measured at the top only.
foreach block $blocks {
  if {[get_pins -quiet $block/$clock_name] eq ""} {
    puts "  $block has no $clock_name pin"
    continue
  }
  set entry ""
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $block/$clock_name] -filter "direction == input"] {
    if {![$load is_hierarchical]} {
      set time [rise_arrival $load $clock_name]
      if {$time ne "" && ($entry eq "" || $time < $entry)} {
        set entry $time
      }
    }
  }
  if {$entry eq ""} {
    check_fail $check "no clock reaches $block/$clock_name"
  }
  set inside {}
  foreach item $arrivals {
    if {[string match $block/* [lindex $item 1]]} {
      lappend inside [lindex $item 0]
    }
  }
  if {![llength $inside]} {
    check_fail $check "no sink of $clock_name inside $block"
  }
  set block_latest [tcl::mathfunc::max {*}$inside]
  set block_insertion [expr {$block_latest - $entry}]
  puts [format "  %s: pin %.3f ns, %d sinks from %.3f to %.3f ns, insertion %.3f ns" \
    $block $entry [llength $inside] [tcl::mathfunc::min {*}$inside] $block_latest $block_insertion]
  lappend figures [format "%s insertion %.3f ns (limit %.1f)" $block $block_insertion $block_limit]
  if {$block_insertion > $block_limit} {
    lappend failures "$block insertion"
  }
}

# Spread over every sink
lappend figures [format "spread %.3f ns (limit %.1f)" $spread $spread_limit]
if {$spread > $spread_limit} {
  lappend failures spread
  set early [dict create]
  foreach item $arrivals {
    if {[lindex $item 0] < $latest - $spread_limit} {
      dict incr early [lindex $item 2]
    }
  }
  puts [format "  sinks more than %.1f ns ahead of the latest: %s" $spread_limit \
    [join [lmap {group count} $early {string cat "$count $group"}] {, }]]
}

if {[llength $failures]} {
  check_fail $check "[join $figures {, }]; failing: [join $failures {, }]"
}
puts "PASS $check: [join $figures {, }]"
