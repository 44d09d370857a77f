# Read registers at their memory's pins and clocked no earlier than it, at the slow corner
source flow/open.tcl
open_design $::env(INPUT) 0
set ::clock_tree_built 1
foreach file $::env(SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef -corner slow $::env(SPEF)
} else {
  estimate_parasitics -placement
}
report_worst_slack -max

# Clock drivers without parasitics
# A driver that the SPEF leaves unannotated has no wire delay here, so any
# such driver on the clock path of a pin that the check times fails it.
set unannotated [dict create]
if {[info exists ::env(SPEF)]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  foreach line [lrange [split [sta::redirect_string_end] \n] 1 end] {
    if {[string trim $line] ne ""} {
      dict set unannotated [string trim $line] 1
    }
  }
}
set bare_clocks {}
proc check_clock_path {pin} {
  global unannotated bare_clocks
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return
    }
    if {[dict exists $unannotated [get_full_name $driver]]} {
      lappend bare_clocks "[get_full_name $pin] behind [get_full_name $driver]"
      return
    }
    set inputs [lmap input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"] {
      expr {[sta::is_clock $input] ? $input : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return
    }
    set pin [lindex $inputs 0]
  }
}

set reach_um $::env(REACH_UM)
set failures {}
set registers 0
set worst_lag 1e9
set worst_reach 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $settings(macros) [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *_DOUT* $pin]} {
      continue
    }

    # Read data leaves with the clock of its own port (B_DOUT after B_CLK).
    set macro_clock [get_pins "[$inst getName]/[string index $pin 0]_CLK"]
    set macro_arrival [get_property $macro_clock arrival_max_rise]
    check_clock_path $macro_clock
    set flops {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other isInputSignal]} {
        lappend flops $other
      }
    }
    if {[llength $flops] != 1 || [[lindex $flops 0] getMTerm] eq "NULL" || [[[lindex $flops 0] getMTerm] getName] ne "D"} {
      lappend failures "[$inst getName]/$pin does not drive one register's D alone"
      continue
    }
    set flop [[lindex $flops 0] getInst]
    incr registers
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [[lindex $flops 0] getAvgXY] found d_x d_y
    set reach [ord::dbu_to_microns [expr {abs($pin_x - $d_x) + abs($pin_y - $d_y)}]]
    set lag [expr {[get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise] - $macro_arrival}]
    check_clock_path [get_pins "[$flop getName]/CLK"]
    set worst_reach [expr {max($worst_reach, $reach)}]
    if {$lag < $worst_lag} {
      set worst_lag $lag
      set worst_name [$flop getName]
    }
    if {$reach > $reach_um} {
      lappend failures [format "%s is %.1f um from %s/%s" [$flop getName] $reach [$inst getName] $pin]
    }
    if {$lag < 0} {
      lappend failures [format "%s is clocked %.3f ns before %s" [$flop getName] [expr {-$lag}] [$inst getName]]
    }
  }
}

if {[llength $bare_clocks]} {
  lappend failures "[llength [lsort -unique $bare_clocks]] timed clock pins behind a driver without parasitics, first [lindex $bare_clocks 0]"
}
if {$registers == 0} {
  lappend failures "no memory read register found"
}
set summary [format "%d read registers, farthest %.1f um from its pin (limit %.0f), clocked %+.3f ns against its memory at worst (%s)" \
  $registers $worst_reach $reach_um $worst_lag [expr {$registers ? $worst_name : "none"}]]
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  puts "FAIL read_registers: [llength $failures] faults; $summary"
  exit 1
}
puts "PASS read_registers: $summary"
