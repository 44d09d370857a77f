# Metal-only ECO on release 1.0's final top: the plan's registers and cone
# gates go onto unused spare cells of the west strip (openroad, LEVEL=sif)
source flow/open.tcl
package require json
open_design $::env(INPUT) 0
set block [ord::get_db_block]
set plan [json::json2dict [read [open $::env(PLAN)]]]
set max_fanout 8
set west_edge [ord::microns_to_dbu [expr {[lindex $floorplan(margin) 0] + $floorplan(west_um)}]]

proc fail {message} {
  puts "ECO ERROR: $message"
  exit 1
}

proc center {object} {
  if {[catch {$object getAvgXY} point]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange $point 1 2]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Registers by the names that synthesis gives them (unit.bit)
foreach inst [$block getInsts] {
  set name [string map {\\ "" / .} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> path]} {
    set register($path) $inst
  }
}

# An earlier ECO's registers sit on spares, found through its used list. Its
# registers' data and scan inputs, and the clock nets named in
# ECO_KEEP_CLOCKS, stay out of the reroute of nets in the way.
set prefix [expr {[info exists ::env(ECO_NET_PREFIX)] ? $::env(ECO_NET_PREFIX) : "eco1"}]
set earlier {}
set keep {}
if {[info exists ::env(USED_BEFORE)]} {
  foreach line [split [read [open $::env(USED_BEFORE)]] \n] {
    if {[regexp {^(spare_\S+) .* register=(\S+)$} $line -> name path]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "no spare $name of the earlier ECO"
      }
      set register($path) $inst
      lappend earlier $name
      foreach pin {D SCD} {
        lappend keep [[[$inst findITerm $pin] getNet] getName]
      }
      puts "ECO: $path is $name, from the earlier ECO"
    }
  }
  foreach net [$block getNets] {
    foreach pattern [split [expr {[info exists ::env(ECO_KEEP_CLOCKS)] ? $::env(ECO_KEEP_CLOCKS) : ""}]] {
      if {$pattern ne "" && [string match *$pattern* [string map {\\ ""} [$net getName]]]} {
        lappend keep [$net getName]
      }
    }
  }
}

proc register_inst {path} {
  global register
  if {![info exists register($path)]} {
    fail "no register $path in the database"
  }
  return $register($path)
}

# Unused spares of the west strip, by group, but for those that routing found
# covered by a held net
set avoid {}
if {[file exists $out/spares_avoid.txt]} {
  set avoid [split [string trim [read [open $out/spares_avoid.txt]]]]
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+)_[0-9]+$} [$inst getName] -> group] || [lsearch -exact $avoid [$inst getName]] >= 0} {
    continue
  }
  if {[lindex [$inst getLocation] 0] >= $west_edge} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set unused 0
    }
  }
  if {$unused} {
    lappend spares($group,[[$inst getMaster] getName]) $inst
    lappend group_cells($group) $inst
  }
}
if {![array exists group_cells]} {
  fail "no unused spare in the west strip"
}

# Plan inputs as nets of the database
proc input_net {key} {
  global block
  lassign [split $key :] kind name
  switch $kind {
    q {
      return [[[register_inst $name] findITerm Q] getNet]
    }
    d {
      return [[[register_inst $name] findITerm D] getNet]
    }
    port {
      # The port's own net, since the net past its input buffer runs on
      # Metal5, which the change must not touch. Sign-off wants a buffer
      # between a port and its logic, so the cone reads it through a spare
      # buffer of its own.
      return [list port_buffer [[$block findBTerm $name] getNet]]
    }
    pin {
      set index [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$index - 1}]]]
      if {$inst eq "NULL"} {
        fail "no instance for the pin $name"
      }
      return [[$inst findITerm [string range $name [expr {$index + 1}] end]] getNet]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "no net $name in the database"
      }
      return $net
    }
  }
  fail "input $key is of no known kind"
}

set spare_buffer sg13g2_buf_2
set registers [dict get $plan registers]
set gates [dict get $plan gates]
set new_registers {}
foreach entry $registers {
  lappend new_registers q:[dict get $entry name]
}
set port_buffers {}
foreach key [dict get $plan inputs] {
  if {[lsearch -exact $new_registers $key] >= 0} {
    continue
  }
  set net [input_net $key]
  if {[lindex $net 0] eq "port_buffer"} {
    lappend port_buffers $key [lindex $net 1]
    set net [lindex $net 1]
  }
  set net_of($key) $net
}

# An inverter whose input net already drives one in the database takes that
# one's output, so that the cone costs no spare and adds no load there.
set kept_gates {}
foreach gate $gates {
  set pins [dict get $gate pins]
  set reused 0
  if {[dict get $gate master] eq "sg13g2_inv_1" && [info exists net_of([dict get $pins A])]} {
    foreach iterm [$net_of([dict get $pins A]) getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [loads $output] < $max_fanout} {
          set net_of([dict get $pins Y]) $output
          puts "ECO: [dict get $pins Y] is the output of [$inst getName]"
          set reused 1
          break
        }
      }
    }
  }
  if {!$reused} {
    lappend kept_gates $gate
  }
}
set gates $kept_gates

# Clock leaves and reset nets that may take one more sink
proc open_nets {paths pin} {
  set nets {}
  foreach path $paths {
    set net [[[register_inst $path] findITerm $pin] getNet]
    if {$net ne "NULL" && [loads $net] < $::max_fanout} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc nearest_net {nets point} {
  set best NULL
  set best_distance 0
  foreach net $nets {
    set source [driver $net]
    set from [center [expr {$source eq "NULL" ? [lindex [$net getITerms] 0] : $source}]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set from [center $iterm]
        set gap [distance $from $point]
        if {$best eq "NULL" || $gap < $best_distance} {
          set best $net
          set best_distance $gap
        }
      }
    }
  }
  return $best
}

# Places: the cone's gates and flops go near the mean of its inputs, where a
# late input (the D input of an existing register, or a pin of its driver)
# counts four times.
foreach entry $registers {
  set clock_nets([dict get $entry name]) [open_nets [dict get $entry clock_peers] CLK]
  if {![llength $clock_nets([dict get $entry name])]} {
    fail "no clock leaf of [dict get $entry name]'s tree has room for a sink"
  }
}
set sum_x 0.0
set sum_y 0.0
set sum_weight 0.0
foreach key [array names net_of] {
  set source [driver $net_of($key)]
  if {$source ne "NULL"} {
    set weight [expr {[string match d:* $key] || [string match pin:* $key] ? 4.0 : 1.0}]
    lassign [center $source] x y
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    set sum_weight [expr {$sum_weight + $weight}]
  }
}
if {$sum_weight == 0} {
  fail "the cone has no driven input to place it by"
}
set group_point [list [expr {int($sum_x / $sum_weight)}] [expr {int($sum_y / $sum_weight)}]]
puts [format "ECO: cone placed about (%.1f, %.1f) um" {*}[lmap value $group_point {ord::dbu_to_microns $value}]]

proc leaf_point {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

# Spares in use, their tied inputs released
set used {}
proc take_spare {master purpose {target ""}} {
  global spares group_point used
  if {$target eq ""} {
    set target $group_point
  }
  # The nearest unused spare of its kind to the target
  set best ""
  foreach key [array names spares *,$master] {
    foreach inst $spares($key) {
      set gap [distance [center $inst] $target]
      if {$best eq "" || $gap < $best_gap} {
        set best $inst
        set best_key $key
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    fail "no unused $master left in the west strip"
  }
  set inst $best
  set spares($best_key) [lsearch -all -inline -not -exact $spares($best_key) $inst]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      mark_changed [$iterm getNet]
      $iterm disconnect
    }
  }
  lassign [$inst getLocation] x y
  lappend used [format "%s %s %.2f %.2f %s" [$inst getName] $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $purpose]
  return $inst
}

set changed {}
proc mark_changed {net} {
  global changed
  dict set changed [$net getName] $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    mark_changed [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  mark_changed $net
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# Port buffers in front of the cone
foreach {key port_net} $port_buffers {
  set target $group_point
  foreach iterm [$port_net getITerms] {
    set target [center $iterm]
  }
  set buffer [take_spare $spare_buffer port_buffer $target]
  set buffered [new_net "${prefix}_[regsub -all {[^A-Za-z0-9]+} [lindex [split $key :] 1] _]_buffered"]
  connect $buffer A $port_net
  connect $buffer X $buffered
  set net_of($key) $buffered
}

# Cone gates on spares near the cone, their outputs first
set gate_insts {}
foreach gate $gates {
  set inst [take_spare [dict get $gate master] cone_gate]
  dict for {pin key} [dict get $gate pins] {
    if {[lsearch -exact [dict get $gate outputs] $pin] >= 0} {
      set net [new_net "${prefix}_[regsub -all {[^A-Za-z0-9]+} [lindex [split $key :] 1] _]"]
      set net_of($key) $net
      set gate_of($key) $inst
      connect $inst $pin $net
    }
  }
  lappend gate_insts [list $inst $gate]
}

# Registers on spare scan flops beside the gate that makes their next state,
# or the new register that feeds them, each clocked from the nearest open
# leaf of its tree
foreach entry $registers {
  set path [dict get $entry name]
  set near $group_point
  set source [dict get $entry next_state]
  if {[info exists gate_of($source)]} {
    set near [center $gate_of($source)]
  } elseif {[string match q:* $source] && [info exists flop_of([string range $source 2 end])]} {
    set near [center $flop_of([string range $source 2 end])]
  }
  set flop [take_spare sg13g2_sdfrbpq_1 "register=$path" $near]
  set leaf_of($path) [nearest_net $clock_nets($path) [center $flop]]
  set flop_of($path) $flop
  set q [new_net "${prefix}_[regsub -all {[^A-Za-z0-9]+} $path _]"]
  connect $flop Q $q
  set net_of(q:$path) $q
}

foreach item $gate_insts {
  lassign $item inst gate
  dict for {pin key} [dict get $gate pins] {
    if {[lsearch -exact [dict get $gate outputs] $pin] < 0} {
      if {![info exists net_of($key)]} {
        fail "cone pin $pin of [$inst getName] has no net for $key"
      }
      connect $inst $pin $net_of($key)
    }
  }
}

# Clock, reset, data and scan enable of each new flop
foreach entry $registers {
  set path [dict get $entry name]
  set flop $flop_of($path)
  set point [center $flop]
  connect $flop D $net_of([dict get $entry next_state])

  set leaf $leaf_of($path)
  connect $flop CLK $leaf
  puts [format "ECO: %s clocked from %s, now %d sinks" $path [$leaf getName] [loads $leaf]]

  set reset_nets [open_nets [dict get $entry reset_peers] RESET_B]
  if {![llength $reset_nets]} {
    fail "no reset net of $path's kind has room for a load"
  }
  set reset [nearest_net $reset_nets $point]
  connect $flop RESET_B $reset
  puts "ECO: $path reset pin from [$reset getName]"

  set enable [nearest_net [open_nets [dict get $entry clock_peers] SCE] $point]
  if {$enable eq "NULL"} {
    fail "no scan enable net near $path has room for a load"
  }
  connect $flop SCE $enable
}

# Scan: both flops go into chain 9 ahead of the nearest flop of the west
# strip's clk tree whose scan input is a net of its own, so the chain keeps
# its order elsewhere.
set first [lindex [dict get [lindex $registers 0] clock_peers] 0]
set candidates {}
foreach path [dict get [lindex $registers 0] clock_peers] {
  set inst [register_inst $path]
  if {[lindex [$inst getLocation] 0] >= $west_edge || [lsearch -exact $earlier [$inst getName]] >= 0} {
    continue
  }
  set scan_in [[$inst findITerm SCD] getNet]
  if {$scan_in eq "NULL" || [loads $scan_in] >= $max_fanout || [lsearch -exact $keep [$scan_in getName]] >= 0} {
    continue
  }
  lappend candidates [list [distance [center $inst] $group_point] $inst]
}
if {![llength $candidates]} {
  fail "no flop of chain 9 to join"
}
set next [lindex [lsort -integer -index 0 $candidates] 0 1]
set chain_in [[$next findITerm SCD] getNet]
set previous $chain_in
foreach entry $registers {
  set flop $flop_of([dict get $entry name])
  connect $flop SCD $previous
  set previous [[$flop findITerm Q] getNet]
}
connect $next SCD $previous
puts "ECO: chain 9 enters the new flops from [$chain_in getName] and leaves them into [$next getName]"

# Pins of release 1.0's cells that move onto new registers, or onto a net of
# the cone when the plan gives its key
foreach move [dict get $plan moves] {
  set inst [$block findInst [dict get $move instance]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [dict get $move instance]]]
  }
  if {$inst eq "NULL"} {
    fail "no instance [dict get $move instance]"
  }
  if {[dict exists $move key]} {
    set net $net_of([dict get $move key])
    set old [[$inst findITerm [dict get $move pin]] getNet]
    connect $inst [dict get $move pin] $net
    puts "ECO: [$inst getName]/[dict get $move pin] moves off [$old getName] onto [$net getName], now [loads $net] loads"
    if {[loads $net] > $max_fanout} {
      fail "[$net getName] drives more than $max_fanout loads"
    }
  } else {
    connect $inst [dict get $move pin] $net_of(q:[dict get $move register])
    puts "ECO: [$inst getName]/[dict get $move pin] moves onto [dict get $move register]"
  }
}

# Held spares stay untouchable
foreach line $used {
  [$block findInst [lindex $line 0]] setDoNotTouch 1
}

# Dead nets swept: a tie that lost its last load keeps its cell and its net,
# which has nothing left to route
set swept {}
dict for {name net} $changed {
  if {[loads $net] == 0} {
    lappend swept $name
    dict unset changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: swept [llength $swept] nets without loads: $swept"

# Wires of every changed net go; routing puts them back
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

set handle [open $out/spares_used.txt w]
puts $handle "# Spare cells used by the ECO: instance, master, x and y (um), function"
if {[info exists ::env(USED_BEFORE)]} {
  # The earlier ECO's spares stay in use.
  foreach line [split [string trim [read [open $::env(USED_BEFORE)]]] \n] {
    if {![string match #* $line]} {
      puts $handle $line
    }
  }
}
puts $handle [join $used \n]
close $handle
set handle [open $out/eco_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle
if {[info exists ::env(USED_BEFORE)]} {
  foreach name $keep {
    if {[dict exists $changed $name]} {
      fail "the change itself reaches $name, which must stay"
    }
  }
  set handle [open $out/eco_keep.txt w]
  puts $handle [join [lsort -unique $keep] \n]
  close $handle
  puts "ECO: [llength [lsort -unique $keep]] nets kept out of the reroute"
}
puts "ECO: [llength $used] spares used, [dict size $changed] nets to route"
write_db $out/eco_edit.odb
