# Flat setup and hold of one mode and corner (sta -exit scripts/flat_timing.tcl, MODE and CORNER beside the inputs of scripts/flat_design.tcl)
source scripts/flat_design.tcl

set check flat_timing
require_env $check {MODE CORNER}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {slow typ fast}} {
  check_fail $check "corner $corner is not slow, typ or fast"
}
set check "flat_timing $mode $corner"
read_flat_design $check $corner
set failures {}
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]

proc ns {seconds} {
  return [format %.3f [expr {1e9 * $seconds}]]
}

proc block_of {blocks name} {
  foreach block $blocks {
    if {[string match $block/* $name]} {
      return $block
    }
  }
  return ""
}

# The two clocks share no period, and their crossings carry a bound only.
suppress_msg 1010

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

# Port budget references
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock name
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set times [lmap side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    expr {$path eq "NULL" ? "none" : [ns [$path arrival]]}
  }]
  puts "$check: port budgets on $clock from $name, clock at [join $times { to }] ns"
  set block [block_of $blocks $name]
  if {$block ne ""} {
    lappend failures "port budgets on $clock count from inside $block"
  }
}

# Worst path of one side, as slack, start, end and end pin; empty if none
proc worst_path {side args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {1e9 * [$path_end slack]}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set path [$path_end path]
      set worst [list $slack [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]] [$path pin]]
    }
  }
  return $worst
}

proc report_worst {check label args} {
  set figures {}
  foreach side {max min} name {setup hold} {
    set worst [worst_path $side {*}$args]
    if {![llength $worst]} {
      check_fail $check "no timed $name path $label"
    }
    lassign $worst slack start end
    puts [format "  %s %s %.3f ns, from %s to %s" $label $name $slack $start $end]
    lappend figures $slack
  }
  return $figures
}

# Echo and drain chain hops
# A hop into a block comes through its west chain inputs and one out of it
# through its east outputs, so each hop between two blocks is seen from both.
foreach block $blocks {
  foreach way {into "out of"} patterns [list \
      [list $block/ech_i_* $block/drn_i_*] \
      [list $block/ech_o_* $block/drn_o_*]] {
    set pins [get_pins -quiet $patterns]
    if {![llength $pins]} {
      check_fail $check "no chain pins $patterns"
    }
    lassign [report_worst $check "hop $way $block" -through $pins] setup_slack hold_slack
    if {$setup_slack < 0 || $hold_slack < 0} {
      lappend failures "hop $way $block"
    }
  }
}

# Setup and hold of one scan hop. A side without a path, or with one that
# starts or ends where the two tests do not allow, fails the check.
proc scan_hop {label starts ends args} {
  set paths {}
  foreach side {max min} name {setup hold} {
    set worst [worst_path $side {*}$args]
    if {![llength $worst]} {
      puts "  $label: no $name path"
      lappend ::failures "$label has no $name path"
      return {}
    }
    lassign $worst slack start end
    foreach place [list $start $end] test [list $starts $ends] way {starts ends} {
      if {![{*}$test $place]} {
        puts "  $label: $name path $way at $place"
        lappend ::failures "$label $way at $place"
      }
    }
    if {$slack < 0} {
      lappend ::failures "$label $name"
    }
    lappend paths $worst
  }
  lassign $paths setup hold
  puts [format "  %s setup %.3f ns, hold %.3f ns, from %s to %s" $label [lindex $setup 0] [lindex $hold 0] [lindex $setup 1] [lindex $setup 2]]
  return $paths
}

proc in_block {block name} {
  return [string match $block/* $name]
}

proc top_register {name} {
  return [expr {[get_ports -quiet $name] eq "" && [block_of $::blocks $name] eq ""}]
}

proc is_port {port name} {
  return [expr {$name eq $port}]
}

proc chain_indices {check objects} {
  set indices {}
  foreach object $objects {
    set name [get_full_name $object]
    if {![regexp {\[(\d+)\]$} $name -> index]} {
      check_fail $check "no chain index in $name"
    }
    lappend indices $index
  }
  return [lsort -integer $indices]
}

# Scan chain hops
# Every chain of the blocks runs from scan_in[i] through the blocks in their
# order, then through top registers to scan_out[i]. The top's other chains stay
# in the top.
if {[llength $blocks]} {
  set chains [chain_indices $check [get_ports -quiet scan_in*]]
  if {![llength $chains] || $chains ne [chain_indices $check [get_ports -quiet scan_out*]]} {
    check_fail $check "scan_in ports ([join $chains {, }]) and scan_out ports do not pair"
  }
  set first [lindex $blocks 0]
  set last [lindex $blocks end]
  set block_chains [chain_indices $check [get_pins -quiet $first/scan_in*]]
  foreach block $blocks {
    foreach way {scan_in scan_out} {
      if {[chain_indices $check [get_pins -quiet $block/$way*]] ne $block_chains} {
        check_fail $check "$block/$way does not match $first/scan_in ([join $block_chains {, }])"
      }
    }
  }
  foreach index $block_chains {
    if {$index ni $chains} {
      check_fail $check "$first/scan_in\[$index\] has no scan_in\[$index\] port"
    }
  }
  puts "$check: [llength $chains] scan chains, [llength $block_chains] of them through [join $blocks {, }]"

  foreach index $chains {
    set scan_in "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"
    if {$index ni $block_chains} {
      scan_hop "chain $index from $scan_in" [list is_port $scan_in] top_register -from [get_ports $scan_in]
      scan_hop "chain $index to $scan_out" top_register [list is_port $scan_out] -to [get_ports $scan_out]
      continue
    }

    # Into the first block, straight from the port
    scan_hop "chain $index into $first" [list is_port $scan_in] [list in_block $first] \
        -through [get_pins $first/$scan_in]

    # From block to block, the same chain's pins on both sides
    foreach from [lrange $blocks 0 end-1] to [lrange $blocks 1 end] {
      set paths [scan_hop "chain $index $from to $to" [list in_block $from] [list in_block $to] \
          -through [get_pins $from/$scan_out]]
      foreach path $paths {
        if {![llength [find_timing_paths -through [get_pins $to/$scan_in] -to [lindex $path 3] -path_delay max]]} {
          puts "  chain $index: $from/$scan_out reaches [lindex $path 2], but not through $to/$scan_in"
          lappend failures "chain $index $from to $to misses $to/$scan_in"
          break
        }
      }
    }

    # Out of the last block into top registers, then to the port
    scan_hop "chain $index $last to the top" [list in_block $last] top_register -through [get_pins $last/$scan_out]
    scan_hop "chain $index to $scan_out" top_register [list is_port $scan_out] -to [get_ports $scan_out]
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
  report_worst $check "inside $block" -to $pins
}

if {[llength $failures]} {
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay max -digits 3
  report_checks -path_delay min -digits 3
  check_fail $check "setup WNS $setup_wns ns, hold WNS $hold_wns ns; failing: [join $failures {, }]"
}
puts "PASS $check: setup WNS $setup_wns ns, TNS $setup_tns ns; hold WNS $hold_wns ns, TNS $hold_tns ns"
