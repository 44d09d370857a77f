# Clock tree, port budgets against it, and timing repair at both corners
source flow/open.tcl
source flow/decap.tcl
open_design $::env(INPUT)
set_dont_use $place(dont_use)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
estimate_parasitics -placement

# Clock tree
# A level with its own trunk builds it in its own script.
if {[file exists flow/$level/clock.tcl]} {
  source flow/$level/clock.tcl
} else {
  clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter_um) \
    -distance_between_buffers $cts(buffer_distance_um) -repair_clock_nets \
    -dont_use_dummy_load
}
set_propagated_clock [all_clocks]

# Clock fanout
# The builder can leave a gated root driving 16 buffers, over Liberty's limit
# of 8. Such loads are split in runs of eight, west to east, behind one more
# tree buffer each.
set fanout_splits 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] <= $cts(cluster_size)} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $cts(cluster_size)} {
    set run [lrange $loads $first [expr {$first + $cts(cluster_size) - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $run {
      lassign $load x y pin
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins $pin]
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $run]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $run]}]]]
    insert_buffer -buffer_cell [lindex $cts(buffers) 0] -net [get_nets [$net getName]] -load_pins $pins \
      -location $location -buffer_name clkfanout_$fanout_splits -net_name clkfanout_net_$fanout_splits
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    incr fanout_splits
  }
}
puts "clock fanout: $fanout_splits buffers added"

# Read registers no earlier than their memory
# A read register clocked before its memory loses that time from the read,
# which has under half a nanosecond to spare. The memory's read clock pin
# first moves up the tree, onto a net that drives the leaves of its read
# registers and has room for one more load, so that the memory is clocked
# about one buffer earlier and no sink gets later. Read registers still
# clocked less than a margin after their memory then move behind one more
# buffer on their leaf, for up to three rounds. The margin covers the change
# from estimated to extracted wires, which moved arrivals by up to 0.05 ns.
proc read_clock_leads {margin} {
  global settings
  estimate_parasitics -placement
  report_worst_slack -max
  set early [dict create]
  set worst 1e9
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
      set macro_arrival [get_property [get_pins "[$inst getName]/[string index $pin 0]_CLK"] arrival_max_rise]
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getName] ne "D"} {
          continue
        }
        set register_clock [[$other getInst] findITerm CLK]
        set lag [expr {[get_property [get_pins "[[$other getInst] getName]/CLK"] arrival_max_rise] - $macro_arrival}]
        set worst [expr {min($worst, $lag)}]
        if {$lag < $margin} {
          dict lappend early [[$register_clock getNet] getName] $register_clock
        }
      }
    }
  }
  return [list $worst $early]
}

# Read clock pins of the memories, each with the D pins that its read data
# reaches: {clock_iterm {register_iterm ...}}
proc memory_read_ports {} {
  global settings
  set ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $settings(macros) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set registers [dict create]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match *_DOUT* $pin]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getName] eq "D"} {
          dict lappend registers [string index $pin 0] $other
        }
      }
    }
    dict for {port loads} $registers {
      lappend ports [list [$inst findITerm ${port}_CLK] $loads]
    }
  }
  return $ports
}

proc clock_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# The net above a clock buffer, or NULL above any other driver
proc clock_net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  set input [[$driver getInst] findITerm A]
  return [$input getNet]
}

# The net that a clock gate, a port or a pin drives, at the top of a run of
# buffers
proc clock_net_root {net} {
  while {[set above [clock_net_above $net]] ne "NULL"} {
    set net $above
  }
  return $net
}

# The earliest arrival at a net's loads, or {} for a net without room for
# one more load
proc clock_net_arrival {net} {
  global cts
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads] || [llength $loads] >= $cts(cluster_size)} {
    return {}
  }
  return [tcl::mathfunc::min {*}[lmap iterm $loads {clock_arrival $iterm}]]
}

proc advance_memory_clocks {margin} {
  estimate_parasitics -placement
  report_worst_slack -max
  set moved 0
  foreach port [memory_read_ports] {
    lassign $port clock registers
    set register_clocks [lmap iterm $registers {[$iterm getInst] findITerm CLK}]
    set earliest [tcl::mathfunc::min {*}[lmap iterm $register_clocks {clock_arrival $iterm}]]
    if {$earliest - [clock_arrival $clock] >= $margin} {
      continue
    }

    # The nets one and two buffers above the registers' leaves, behind the
    # same clock gate as the memory
    set root [clock_net_root [$clock getNet]]
    set candidates [dict create]
    foreach iterm $register_clocks {
      set net [$iterm getNet]
      for {set level 0} {$level < 2} {incr level} {
        set net [clock_net_above $net]
        if {$net eq "NULL"} {
          break
        }
        if {[clock_net_root $net] eq $root} {
          dict set candidates [$net getName] $net
        }
      }
    }

    # The latest of them that still clocks the memory a margin before every
    # read register
    set best ""
    set best_arrival -1e9
    dict for {name net} $candidates {
      set arrival [clock_net_arrival $net]
      if {$arrival ne "" && $arrival <= $earliest - $margin && $arrival > $best_arrival} {
        set best $net
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      continue
    }
    $clock disconnect
    $clock connect $best
    incr moved
    estimate_parasitics -placement
  }
  puts "memory read clocks moved up the tree: $moved"
}

proc memory_read_clocks {} {
  global cts
  advance_memory_clocks [expr {2 * $cts(read_clock_margin_ns)}]
  set added 0
  set rounds {}
  for {set round 0} {$round <= 3} {incr round} {
    lassign [read_clock_leads $cts(read_clock_margin_ns)] worst early
    lappend rounds [format %+.3f $worst]
    if {$worst >= $cts(read_clock_margin_ns) || $round == 3} {
      break
    }
    set added [delay_read_clocks $early $added]
  }
  puts "read register clocks against their memory, by round: [join $rounds {, }] ns, $added leaves delayed"
}

proc delay_read_clocks {early added} {
  global cts
  dict for {leaf iterms} $early {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $iterms]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $iterms]}]]]
    insert_buffer -buffer_cell $cts(read_delay_buffer) -net [get_nets $leaf] -load_pins $pins \
      -location $location -buffer_name memory_clock_$added -net_name memory_clock_net_$added
    [[lindex $iterms 0] getNet] setSigType CLOCK
    incr added
  }
  return $added
}
memory_read_clocks

decap_beside_trunk

# Port budgets
# The constraints are read again once the tree exists, so that every port
# delay counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Timing repair
repair_timing -setup -setup_margin $cts(setup_margin_ns) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $cts(hold_margin_ns)
repair_timing -setup -setup_margin $cts(setup_margin_ns) -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
write_stage 5_cts
source flow/report.tcl
report_stage cts
report_delay_cells $out/cts_delay.rpt
report_chain_delays $out/cts_delay.rpt $place(chain_inputs)
report_clock_arrivals $out/cts_clock.rpt
