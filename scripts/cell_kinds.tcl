# Placed instances of a routed level by kind, as an rst table (openroad -exit, INPUT is a database)
# Read-only: the database is read and nothing is written back.
source scripts/odb_common.tcl

set script cell_kinds
set block [open_input $script]

# Last part of a flat name, past the last unescaped hierarchy separator
proc leaf_name {name} {
  regsub -all {\\/} $name "\x01" plain
  return [string map [list "\x01" "\\/"] [lindex [split $plain /] end]]
}

# Names that the flow's stages give the cells they add, by kind. The order
# matters where a pattern of one kind could also match another.
set name_kinds {
  clock {clkbuf_* clkfanout_* delaybuf_* clk_trunk_* clk_balance_* clk_strip_* clk_image*}
  hold {hold[0-9]* memory_hold_* eco_hold_* post_eco_hold_*}
  port {input[0-9]* output[0-9]*}
  repeater {fanout[0-9]* wire[0-9]* load_slew[0-9]* max_cap[0-9]* rebuffer[0-9]* split[0-9]* eco_split_* eco_macro_* scan_buffer_* long_net_repeater_*}
}

proc name_kind {leaf} {
  foreach {kind patterns} $::name_kinds {
    foreach pattern $patterns {
      if {[string match $pattern $leaf]} {
        return $kind
      }
    }
  }
  return ""
}

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  set leaf [leaf_name [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    return "macro $master"
  }
  if {[string match spare_* [$inst getName]]} {
    return spare
  }
  foreach {pattern kind} {sg13g2_fill* fill sg13g2_decap* decap sg13g2_antenna* diode sg13g2_*lgcp* gate sg13g2_tie* tie} {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  if {[is_flop $inst]} {
    return flop
  }
  set kind [name_kind $leaf]
  # Port buffers on chain inputs are swapped for delay cells at placement.
  if {$kind eq "port" && [string match sg13g2_dlygate* $master]} {
    return chain_delay
  }
  if {$kind ne ""} {
    return $kind
  }
  # What is left must be synthesized logic, which carries no buffer or delay
  # cell, since the floorplan removes the synthesis buffers.
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return unknown
  }
  return logic
}

proc format_count {value} {
  set digits [string reverse $value]
  regsub -all {(\d{3})(?=\d)} $digits {\1,} digits
  return [string reverse $digits]
}

# Count and area by kind
set unknown {}
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind eq "unknown"} {
    lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  if {![info exists count($kind)]} {
    set count($kind) 0
    set area($kind) 0.0
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [inst_area $inst]}]
}
if {[llength $unknown] > 0} {
  puts "ERROR $script: [llength $unknown] buffers or delay cells with names that no stage of the flow gives, for example [lrange $unknown 0 4]"
  exit 1
}
if {![info exists count(logic)] || ![info exists count(flop)]} {
  puts "ERROR $script: no logic or no flops in $::env(INPUT)"
  exit 1
}

# Table
set rows {
  logic "logic"
  flop "flops (scan)"
  gate "clock gates"
  tie "tie cells"
  clock "clock tree buffers and delay cells"
  hold "hold delay cells"
  chain_delay "delay cells on chain inputs"
  port "port buffers"
  repeater "repeaters and repair buffers"
  spare "spare cells"
  diode "antenna diodes"
  decap "decap"
  fill "fill"
}
set placed 0
set placed_area 0.0
set lines {}
foreach {kind label} $rows {
  if {![info exists count($kind)]} {
    continue
  }
  lappend lines [list $label $count($kind) $area($kind)]
  if {$kind ni {decap fill}} {
    incr placed $count($kind)
    set placed_area [expr {$placed_area + $area($kind)}]
  }
}
foreach kind [lsort [array names count "macro *"]] {
  lappend lines [list "macro [lindex $kind 1]" $count($kind) $area($kind)]
}

puts ".. list-table:: Cells of [$block getName] ($::env(INPUT))"
puts "   :header-rows: 1"
puts ""
puts "   * - kind"
puts "     - instances"
puts "     - area (um²)"
foreach line $lines {
  lassign $line label instances cell_area
  puts "   * - $label"
  puts "     - [format_count $instances]"
  puts "     - [format_count [expr {round($cell_area)}]]"
}
puts "   * - placed, without decap, fill and macros"
puts "     - [format_count $placed]"
puts "     - [format_count [expr {round($placed_area)}]]"
