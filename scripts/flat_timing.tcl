# Flat setup and hold of one mode and corner (sta -exit scripts/flat_timing.tcl, MODE and CORNER beside the inputs of scripts/flat_design.tcl)
source scripts/flat_design.tcl

set check flat_timing
require_env $check {MODE CORNER}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  check_fail $check "corner $corner is neither slow nor fast"
}
set check "flat_timing $mode $corner"
read_flat_design $check $corner

proc ns {seconds} {
  return [format %.3f [expr {1e9 * $seconds}]]
}

# Whole design
set setup_wns [ns [sta::worst_slack_cmd max]]
set setup_tns [ns [sta::total_negative_slack_cmd max]]
set hold_wns [ns [sta::worst_slack_cmd min]]
set hold_tns [ns [sta::total_negative_slack_cmd min]]
puts "$check: setup WNS $setup_wns ns, TNS $setup_tns ns; hold WNS $hold_wns ns, TNS $hold_tns ns"
set failures {}
if {$setup_wns < 0} {
  lappend failures setup
}
if {$hold_wns < 0} {
  lappend failures hold
}

# Chain hops
# Every hop into a block comes through its west chain inputs, and the last
# block's hop to the east strip through its east outputs.
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
set hops {}
foreach block $blocks {
  lappend hops "into $block" [list $block/ech_i_* $block/drn_i_* $block/scan_in*]
}
if {[llength $blocks]} {
  set last [lindex $blocks end]
  lappend hops "out of $last" [list $last/ech_o_* $last/drn_o_* $last/scan_out*]
}
foreach {hop patterns} $hops {
  set pins [get_pins -quiet $patterns]
  if {![llength $pins]} {
    check_fail $check "no chain pins $patterns"
  }
  set slacks {}
  foreach side {max min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      check_fail $check "no timed path $hop"
    }
    set worst ""
    foreach path_end $ends {
      set slack [expr {1e9 * [$path_end slack]}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [[$path_end path] pin]]
      }
    }
    lappend slacks [format %.3f $worst] $worst_end
  }
  lassign $slacks setup_slack setup_end hold_slack hold_end
  puts "  hop $hop: setup $setup_slack ns at $setup_end, hold $hold_slack ns at $hold_end"
  if {$setup_slack < 0 || $hold_slack < 0} {
    lappend failures "hop $hop"
  }
}

if {[llength $failures]} {
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  check_fail $check "setup WNS $setup_wns ns, hold WNS $hold_wns ns; failing: [join $failures {, }]"
}
puts "PASS $check: setup WNS $setup_wns ns, TNS $setup_tns ns; hold WNS $hold_wns ns, TNS $hold_tns ns"
