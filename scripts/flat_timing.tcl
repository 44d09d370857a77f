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
set failures {}

# The two clocks share no period, and their crossings carry a bound only.
suppress_msg 1010

# The port budgets count from the register nearest the mean arrival of the
# flat design, lanes included, and not of the top alone as in sign-off.
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "$check: port budgets on $clock from $pin"
  }
}

# Parasitics
# A load without parasitics is still timed, so that the figures below show,
# and the check fails at the end.
set missing [unannotated_loads $check]
if {[llength $missing]} {
  puts "$check: [llength $missing] loads without parasitics"
  foreach item [lrange $missing 0 19] {
    puts "  [lindex $item 0] to [lindex $item 1]"
  }
  lappend failures "[llength $missing] loads without parasitics"
}

proc ns {seconds} {
  return [format %.3f [expr {1e9 * $seconds}]]
}

# Whole design
set setup_wns [ns [sta::worst_slack_cmd max]]
set setup_tns [ns [sta::total_negative_slack_cmd max]]
set hold_wns [ns [sta::worst_slack_cmd min]]
set hold_tns [ns [sta::total_negative_slack_cmd min]]
puts "$check: setup WNS $setup_wns ns, TNS $setup_tns ns; hold WNS $hold_wns ns, TNS $hold_tns ns"
foreach side {max min} name {setup hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000 -endpoint_path_count 1 -slack_max -1e-12]
  if {[llength $ends]} {
    lappend failures $name
    set worst [lrange [lsort -real -index 0 [lmap path_end $ends {
      list [expr {1e9 * [$path_end slack]}] [get_full_name [[$path_end path] pin]]
    }]] 0 9]
    puts "$check: [llength $ends] $name endpoints fail"
    foreach item $worst {
      puts [format "  %.3f ns at %s" {*}$item]
    }
  }
}

# Worst path of one side through or to the pins, as slack, start and end
proc worst_path {side way pins} {
  set worst {}
  foreach path_end [find_timing_paths -$way $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {1e9 * [$path_end slack]}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set path [$path_end path]
      set worst [list $slack [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
    }
  }
  return $worst
}

proc report_worst {check label way pins} {
  set figures {}
  foreach side {max min} name {setup hold} {
    set worst [worst_path $side $way $pins]
    if {![llength $worst]} {
      check_fail $check "no timed $name path $label"
    }
    lassign $worst slack start end
    puts [format "  %s %s %.3f ns, from %s to %s" $label $name $slack $start $end]
    lappend figures $slack
  }
  return $figures
}

# Chain hops
# A hop into a block comes through its west chain inputs and one out of it
# through its east outputs, so each hop between two blocks is seen from both.
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
foreach block $blocks {
  foreach way {into "out of"} patterns [list \
      [list $block/ech_i_* $block/drn_i_* $block/scan_in*] \
      [list $block/ech_o_* $block/drn_o_* $block/scan_out*]] {
    set pins [get_pins -quiet $patterns]
    if {![llength $pins]} {
      check_fail $check "no chain pins $patterns"
    }
    lassign [report_worst $check "hop $way $block" through $pins] setup_slack hold_slack
    if {$setup_slack < 0 || $hold_slack < 0} {
      lappend failures "hop $way $block"
    }
  }
}

# Registers and memories inside each block, which its own view leaves out
foreach block $blocks {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[string match $block/* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    check_fail $check "no register inside $block"
  }
  report_worst $check "inside $block" to $pins
}

if {[llength $failures]} {
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay max -digits 3
  report_checks -path_delay min -digits 3
  check_fail $check "setup WNS $setup_wns ns, hold WNS $hold_wns ns; failing: [join $failures {, }]"
}
puts "PASS $check: setup WNS $setup_wns ns, TNS $setup_tns ns; hold WNS $hold_wns ns, TNS $hold_tns ns"
