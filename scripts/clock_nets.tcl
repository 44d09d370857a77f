# Clock nets that an ECO routed again, at the slow corner (sta -exit scripts/clock_nets.tcl, inputs as in scripts/flat_design.tcl, NETS the ECO's list, and WRITE or REFERENCE)
source scripts/flat_design.tcl

set check clock_nets
require_env $check NETS
require_file $check $::env(NETS)
set names [split [string trim [read [open $::env(NETS)]]]]
read_flat_design $check slow

# The leaf is measured as built, so the timing derates are taken off.
unset_timing_derate
sta::worst_slack_cmd max

# Sinks of each net and their arrivals
set arrivals {}
set failures {}
set max_sinks 8
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    check_fail $check "no net $name in the flat design"
  }
  set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $sinks]} {
    check_fail $check "$name has no sinks"
  }
  if {[llength $sinks] > $max_sinks} {
    lappend failures "$name has [llength $sinks] sinks"
  }
  foreach pin $sinks {
    set time [rise_arrival $pin]
    if {$time eq ""} {
      check_fail $check "no clock arrives at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] $time
  }
  puts [format "  %s: %d sinks" $name [llength $sinks]]
}
foreach item [unannotated_loads $check] {
  lassign $item driver load
  if {[dict exists $arrivals $load]} {
    lappend failures "no parasitics to $load"
  }
}

# With WRITE the arrivals are kept for the release after; with REFERENCE the
# sinks that were there before may move by no more than 20 ps, a margin well
# inside the 36 ps that release 1.1 leaves to the 0.7 ns spread limit, and a
# new sink must arrive within the old sinks' range by the same margin.
if {[info exists ::env(WRITE)]} {
  set handle [open $::env(WRITE) w]
  dict for {pin time} $arrivals {
    puts $handle [format "%s %.4f" $pin $time]
  }
  close $handle
  if {[llength $failures]} {
    check_fail $check [join $failures {, }]
  }
  puts "PASS $check: [dict size $arrivals] sinks on [llength $names] nets written to $::env(WRITE)"
  exit 0
}
require_env $check REFERENCE
require_file $check $::env(REFERENCE)
set before {}
foreach line [split [string trim [read [open $::env(REFERENCE)]]] \n] {
  if {![regexp {^(\S+) ([-0-9.]+)$} $line -> pin time]} {
    check_fail $check "unreadable line in $::env(REFERENCE): $line"
  }
  dict set before $pin $time
}
if {![dict size $before]} {
  check_fail $check "$::env(REFERENCE) holds no sink"
}
set margin 0.020
set low [tcl::mathfunc::min {*}[dict values $before]]
set high [tcl::mathfunc::max {*}[dict values $before]]
set worst 0.0
dict for {pin time} $arrivals {
  if {[dict exists $before $pin]} {
    set shift [expr {$time - [dict get $before $pin]}]
    puts [format "  %s %.3f ns, was %.3f ns (%+.3f)" $pin $time [dict get $before $pin] $shift]
    if {abs($shift) > abs($worst)} {
      set worst $shift
    }
    if {abs($shift) > $margin} {
      lappend failures "$pin moved [format %+.3f $shift] ns"
    }
  } else {
    puts [format "  %s %.3f ns, new sink (old sinks %.3f to %.3f ns)" $pin $time $low $high]
    if {$time < $low - $margin || $time > $high + $margin} {
      lappend failures "new sink $pin at [format %.3f $time] ns"
    }
  }
}
dict for {pin time} $before {
  if {![dict exists $arrivals $pin]} {
    lappend failures "$pin is no sink any more"
  }
}
set summary [format "%d sinks on %d nets, old sinks moved by %+.3f ns at most (limit %.3f)" [dict size $arrivals] [llength $names] $worst $margin]
if {[llength $failures]} {
  check_fail $check "$summary; failing: [join $failures {, }]"
}
puts "PASS $check: $summary"
