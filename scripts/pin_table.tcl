# Outline, signal pins by edge and supply taps of a routed level, as rst tables (openroad -exit, INPUT is a database)
# Read-only: the database is read and nothing is written back.
source scripts/odb_common.tcl

set script pin_table
set block [open_input $script]

proc format_um {value} {
  set text [format "%.2f" $value]
  lassign [split $text .] whole fraction
  set sign ""
  if {[string index $whole 0] eq "-"} {
    set sign -
    set whole [string range $whole 1 end]
  }
  set digits [string reverse $whole]
  regsub -all {(\d{3})(?=\d)} $digits {\1,} digits
  return "$sign[string reverse $digits].$fraction"
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

# The edge that a pin box touches, and its place along that edge
proc pin_edge {box} {
  global die_x0 die_y0 die_x1 die_y1
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  if {[$box xMin] == $die_x0} {
    return [list west $y]
  }
  if {[$box xMax] == $die_x1} {
    return [list east $y]
  }
  if {[$box yMin] == $die_y0} {
    return [list south $x]
  }
  if {[$box yMax] == $die_y1} {
    return [list north $x]
  }
  return [list inside $x]
}

# Signal pins grouped by bus, edge, layer and direction; supply boxes apart
set taps {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    check_fail $script "port $name has no pin shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      lassign [pin_edge $box] edge place
      lappend taps [list $edge [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] $name [[$box getTechLayer] getName]]
    }
    continue
  }
  if {[llength $boxes] != 1} {
    check_fail $script "port $name has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  lassign [pin_edge $box] edge place
  if {$edge eq "inside"} {
    check_fail $script "port $name lies inside the die"
  }
  set bus $name
  set bit ""
  regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
  set key [list $edge $bus [[$box getTechLayer] getName] [string tolower [$bterm getIoType]]]
  lappend groups($key) [list $bit $place]
}
if {[array size groups] == 0} {
  check_fail $script "no signal pins in $::env(INPUT)"
}

# Runs of evenly spaced bits within a group
proc even_runs {members} {
  set runs {}
  set run [list [lindex $members 0]]
  set pitch ""
  foreach member [lrange $members 1 end] {
    set gap [expr {[lindex $member 1] - [lindex $run end 1]}]
    if {$pitch eq "" || abs($gap - $pitch) < 0.005} {
      if {$pitch eq "" && [llength $run] == 1} {
        set pitch $gap
      }
      lappend run $member
    } else {
      lappend runs $run
      set run [list $member]
      set pitch ""
    }
  }
  lappend runs $run
  return $runs
}

# One row a run: its bits, the place of the first and last bit, and the pitch
set edge_order {west east south north}
set rows {}
foreach key [array names groups] {
  lassign $key edge bus layer direction
  foreach members [even_runs [lsort -real -index 1 $groups($key)]] {
    set first [lindex $members 0]
    set last [lindex $members end]
    if {[llength $members] == 1} {
      set label [expr {[lindex $first 0] eq "" ? $bus : "$bus\[[lindex $first 0]\]"}]
      set place [format_um [lindex $first 1]]
    } else {
      set bits [lsort -integer [lmap member $members {lindex $member 0}]]
      set label "$bus\[[lindex $bits end]:[lindex $bits 0]\]"
      set pitch [expr {([lindex $last 1] - [lindex $first 1]) / ([llength $members] - 1)}]
      set place "[format_um [lindex $first 1]] (bit [lindex $first 0]) to [format_um [lindex $last 1]] (bit [lindex $last 0]), [format %.2f $pitch] apart"
    }
    lappend rows [list [lsearch -exact $edge_order $edge] [lindex $first 1] $edge $label $direction $layer $place]
  }
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

puts [format "%s: die %s x %s um, core (%s, %s) to (%s, %s) um" [$block getName] \
  [format_um [um [$die dx]]] [format_um [um [$die dy]]] \
  [format_um [um [$core xMin]]] [format_um [um [$core yMin]]] [format_um [um [$core xMax]]] [format_um [um [$core yMax]]]]
puts ""
puts ".. list-table:: Signal pins of [$block getName]"
puts "   :header-rows: 1"
puts ""
puts "   * - edge"
puts "     - pins"
puts "     - direction"
puts "     - layer"
puts "     - y (west, east) or x (south, north), um"
foreach row $rows {
  lassign $row order position edge label direction layer place
  puts "   * - $edge"
  puts "     - ``$label``"
  puts "     - $direction"
  puts "     - $layer"
  puts "     - $place"
}

if {[llength $taps] > 0} {
  puts ""
  puts ".. list-table:: Supply pins of [$block getName]"
  puts "   :header-rows: 1"
  puts ""
  puts "   * - edge"
  puts "     - supply"
  puts "     - layer"
  puts "     - x (um)"
  puts "     - y (um)"
  set taps [lsort -real -index 1 $taps]
  set taps [lsort -index 0 -command {apply {{a b} {expr {[lsearch {west east south north inside} $a] - [lsearch {west east south north inside} $b]}}}} $taps]
  foreach tap $taps {
    lassign $tap edge x0 x1 y0 y1 name layer
    puts "   * - $edge"
    puts "     - $name"
    puts "     - $layer"
    puts "     - [format_um $x0] to [format_um $x1]"
    puts "     - [format_um $y0] to [format_um $y1]"
  }
}
