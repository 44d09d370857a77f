# Traces every scan chain of a netlist from scan_in[i] to scan_out[i] (sta -exit, TOP and NETLISTS in the environment)
source flow/kit.tcl
source scripts/check_common.tcl

set check scan_chains
require_env $check {TOP NETLISTS}
foreach path $::env(NETLISTS) {
  require_file $check $path
}
read_liberty [kit_cell_lib slow]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty [kit_macro_view $macro lib slow]
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
if {![link_design $::env(TOP)]} {
  check_fail $check "cannot link $::env(TOP)"
}

# Clocks, to name the domain of every chain
set clock_ports {}
foreach name {clk ring_clk} {
  if {[get_ports -quiet $name] ne ""} {
    create_clock -name $name -period 40 [get_ports $name]
    lappend clock_ports $name
  }
}
sta::worst_slack_cmd max

# The scan role of a pin in its cell's test view: input, enable, output,
# output_inverted, or none.
proc scan_role {pin} {
  set port [$pin liberty_port]
  if {$port eq "NULL"} {
    return none
  }
  set test [[[$port cell] liberty_cell] test_cell]
  if {$test eq "NULL"} {
    return none
  }
  set test_port [$test find_liberty_port [$port name]]
  return [expr {$test_port eq "NULL" ? "none" : [$test_port scan_signal_type]}]
}

proc load_pins {driver} {
  set loads {}
  set edges [[lindex [$driver vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      lappend loads [[$edge to] pin]
    }
  }
  $edges finish
  return $loads
}

proc output_pins {inst} {
  return [get_pins -of_objects $inst -filter "direction == output"]
}

# Scan inputs and the chain's own output port reached from the drivers
# through buffers and inverters only, each with its inversion. Functional
# loads on the way are left aside.
proc next_stops {drivers output_port} {
  set stops {}
  set seen {}
  while {[llength $drivers]} {
    set next {}
    foreach {driver inverted} $drivers {
      foreach load [load_pins $driver] {
        set name [get_full_name $load]
        if {$name in $seen} {
          continue
        }
        lappend seen $name
        if {[$load is_top_level_port]} {
          if {$name eq $output_port} {
            lappend stops $load $inverted
          }
          continue
        }
        set cell [[[$load liberty_port] cell] liberty_cell]
        if {[$cell is_buffer] || [$cell is_inverter]} {
          set flip [expr {$inverted ^ [$cell is_inverter]}]
          foreach output [output_pins [$load instance]] {
            lappend next $output $flip
          }
        } elseif {[scan_role $load] eq "input"} {
          lappend stops $load $inverted
        }
      }
    }
    set drivers $next
  }
  return $stops
}

proc clock_of {inst} {
  set clocks {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [[$paths next] tag] -> clock] && $clock ni $clocks} {
        lappend clocks $clock
      }
    }
    $paths finish
  }
  return [join $clocks +]
}

# Chains
set chained {}
set lines {}
set failures {}
set inputs [lsort -dictionary [lmap port [get_ports -quiet scan_in*] {get_full_name $port}]]
if {![llength $inputs]} {
  check_fail $check "no scan_in ports"
}
foreach input_port $inputs {
  set output_port [string map {scan_in scan_out} $input_port]
  if {[get_ports -quiet $output_port] eq ""} {
    check_fail $check "no port $output_port for $input_port"
  }
  set drivers [list [sta::get_port_pin [get_ports $input_port]] 0]
  set length 0
  set parity 0
  set clocks {}
  set segments {}
  while 1 {
    set stops [next_stops $drivers $output_port]
    if {[llength $stops] != 2} {
      set names [lmap {pin inverted} $stops {get_full_name $pin}]
      lappend failures "$input_port: [llength $names] scan loads after $length flops ([join [lrange $names 0 3] {, }])"
      break
    }
    lassign $stops stop inverted
    set parity [expr {$parity ^ $inverted}]
    if {[$stop is_top_level_port]} {
      break
    }
    set inst [$stop instance]
    set inst_name [get_full_name $inst]
    if {[dict exists $chained $inst_name]} {
      lappend failures "$input_port: $inst_name is already on [dict get $chained $inst_name]"
      break
    }
    dict set chained $inst_name $input_port
    incr length
    set parent [$inst parent]
    set owner [expr {$parent eq [sta::top_instance] ? $::env(TOP) : [get_full_name $parent]}]
    if {[lindex $segments end-1] eq $owner} {
      lset segments end [expr {[lindex $segments end] + 1}]
    } else {
      lappend segments $owner 1
    }
    set clock [clock_of $inst]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set drivers {}
    foreach output [output_pins $inst] {
      switch [scan_role $output] {
        output { lappend drivers $output 0 }
        output_inverted { lappend drivers $output 1 }
      }
    }
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni $clock_ports} {
    lappend failures "$input_port: clocks {$clocks}"
  }
  puts [format "  %s to %s: %d flops on %s%s" $input_port $output_port $length [join $clocks +] \
    [expr {$parity ? ", inverted" : ""}]]
  if {[llength $segments] > 2} {
    puts "    through [join [lmap {owner count} $segments {string cat "$owner $count"}] {, }]"
  }
  if {![regexp {\[(\d+)\]$} $input_port -> input_bit] || ![regexp {\[(\d+)\]$} $output_port -> output_bit]} {
    check_fail $check "$input_port and $output_port are not bits of the scan buses"
  }
  lappend lines "$input_bit $output_bit $length $parity [lindex $clocks 0]"
}

# Flops that no chain reaches; spare flops and memories stay off the chains
set unchained {}
foreach inst [all_registers -edge_triggered -cells] {
  set name [get_full_name $inst]
  if {[get_property [get_lib_cells -of_objects $inst] is_memory]} {
    continue
  }
  if {![dict exists $chained $name] && ![string match spare_* [lindex [split $name /] end]]} {
    lappend unchained $name
  }
}
if {[llength $unchained]} {
  lappend failures "[llength $unchained] flops on no chain ([join [lrange $unchained 0 3] {, }])"
}

if {[llength $failures]} {
  check_fail $check [join $failures "; "]
}
if {[info exists ::env(OUTPUT)]} {
  set handle [open $::env(OUTPUT) w]
  puts $handle [join $lines "\n"]
  close $handle
}
puts "PASS $check: [llength $lines] chains, [dict size $chained] flops"
