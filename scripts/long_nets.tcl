# Top nets that pass a lane, as a CSV table: INPUT=database OUTPUT=table.csv
source scripts/odb_common.tcl
require_env long_nets OUTPUT
set block [open_input long_nets]

# Why each kind of signal must cross, by driving unit and far unit
set reasons {
  u_distributor>u_combiner "view header from the echo stream, which the combiner applies at view end"
  u_combiner>u_distributor "view slot freed, so that the distributor takes the next header"
  u_combiner>u_lane "drain hold, one for each lane"
  u_combiner>u_config "combiner status for the ring"
  u_image_out>u_config "image status and image memory BIST results for the ring"
  u_lane>u_distributor "ping done, which returns the lane's credit to the distributor"
  u_lane>u_config "lane memory BIST results for the ring"
  u_bist>u_lane "BIST command bus to every memory"
  u_bist>u_combiner "BIST running, which holds the combiner and the stream"
  sif>u_lane "core reset from the synchronizer at the west edge"
  port>u_lane "scan control from the west edge to every lane and the east strip"
}

# Unit of an instance: its module, a named top-level cell's prefix, or the
# top's own glue
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_lane)\d+$} $name -> lane]} {
    return $name
  }
  if {[regexp {^([^/]+)/} $name -> unit] || [regexp {^([a-z][a-z_0-9]*)\.} $name -> unit]} {
    return $unit
  }
  return sif
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# Nets and end loads of a signal, through its repeaters
proc signal_tree {net} {
  set nets [list $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [signal_tree [$output getNet]] more_nets more_loads
          lappend nets {*}$more_nets
          lappend loads {*}$more_loads
        }
      }
    } elseif {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return [list $nets $loads]
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_lane* [$inst getName]]} {
    lassign [inst_box $inst] x0 y0 x1 y1
    lappend lanes [list [expr {$x0 + 5.0}] [expr {$x1 - 5.0}]]
  }
}
if {[llength $lanes] == 0} {
  check_fail long_nets "no lane in $::env(INPUT)"
}

set signals {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }

  # Signals start at a port or at a cell that is neither a repeater nor a tie.
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set inputs 0
      foreach pin [$inst getITerms] {
        incr inputs [$pin isInputSignal]
      }
      if {![is_repeater $inst] && $inputs > 0} {
        lassign [$iterm getAvgXY] found x y
        set driver [list [unit_of [$inst getName]] [um $x]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      set driver [list "port [$bterm getName]" [um [$box xMin]]]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [signal_tree $net] nets loads
  if {[llength $loads] == 0} {
    continue
  }

  lassign $driver driver_unit low
  set high $low
  set units [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set low [expr {min($low, [um $x])}]
    set high [expr {max($high, [um $x])}]
    dict incr units [unit_of [[$iterm getInst] getName]]
  }
  set passes 0
  foreach lane $lanes {
    lassign $lane x0 x1
    if {min($high, $x1) > max($low, $x0)} {
      set passes 1
    }
  }
  if {!$passes} {
    continue
  }

  lappend signals [list $net $nets $driver_unit $units]
}

# Routed length by layer, or the half perimeter of an unrouted net. The
# lengths go through a file, since the router prints its per-net message
# only a thousand times.
set routed {}
foreach signal $signals {
  foreach part [lindex $signal 1] {
    if {[$part getWire] ne "NULL"} {
      lappend routed [get_nets [$part getName]]
    }
  }
}
set lengths [dict create]
if {[llength $routed] > 0} {
  set wire_file $::env(OUTPUT).wires
  utl::redirectStringBegin
  report_wire_length -net $routed -detailed_route -verbose -file $wire_file
  utl::redirectStringEnd
  set handle [open $wire_file]
  set header [gets $handle]
  while {[gets $handle line] >= 0} {
    set fields [lrange $line 1 end]
    dict set lengths [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
  file delete $wire_file
  set layer_names [lmap column [lrange $header 5 end] {regsub {_wl$} $column ""}]
}

set rows {}
foreach signal $signals {
  lassign $signal net nets driver_unit units
  set length 0.0
  set estimated 0
  set layers [dict create]
  foreach part $nets {
    if {[$part getWire] eq "NULL"} {
      set box [$part getTermBBox]
      set length [expr {$length + [um [$box dx]] + [um [$box dy]]}]
      set estimated 1
      continue
    }
    set name [get_full_name [get_nets [$part getName]]]
    if {![dict exists $lengths $name]} {
      check_fail long_nets "no routed length for $name"
    }
    set values [dict get $lengths $name]
    set length [expr {$length + [lindex $values 0]}]
    foreach layer $layer_names value [lrange $values 3 end] {
      if {$value > 0} {
        dict set layers $layer [expr {([dict exists $layers $layer] ? [dict get $layers $layer] : 0.0) + $value}]
      }
    }
  }
  set layer_text {}
  foreach layer [lsort [dict keys $layers]] {
    set share [expr {round(100.0 * [dict get $layers $layer] / $length)}]
    if {$share > 0} {
      lappend layer_text "$layer $share%"
    }
  }
  if {$estimated} {
    lappend layer_text "HPWL"
  }

  # Reason by the driver's unit and the first far unit that has one
  set driver_kind [regsub {^(u_lane)\d+$} [lindex [regsub {^port .*} $driver_unit port] 0] {\1}]
  set reason "(no reason listed)"
  set load_text {}
  foreach unit [lsort [dict keys $units]] {
    lappend load_text "$unit [dict get $units $unit]"
    set key "$driver_kind>[regsub {^(u_lane)\d+$} $unit {\1}]"
    if {$reason eq "(no reason listed)" && [dict exists $reasons $key]} {
      set reason [dict get $reasons $key]
    }
  }
  set name [string map {\\ ""} [$net getName]]
  lappend rows [list $name $driver_unit [join $load_text "; "] [expr {[llength $nets] - 1}] \
    [format %.0f $length] [join $layer_text "; "] $reason]
}

set handle [open $::env(OUTPUT) w]
puts $handle "signal,driver,loads (unit count),repeaters,length_um,layers,reason"
foreach row [lsort -integer -decreasing -index 4 $rows] {
  puts $handle [join [lmap field $row {expr {[string match {*[,"]*} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}}] ,]
}
close $handle
puts "long_nets: [llength $rows] signals pass a lane, table in $::env(OUTPUT)"
