# Reset network: its nets, and recovery repair by sizing
# Nets in the fan-in of the flops' reset pins, back to a port or a flop
proc reset_nets {} {
  set block [ord::get_db_block]
  set seen [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set nets {}
  foreach name [dict keys $seen] {
    lappend nets {*}[get_nets -quiet $name]
  }
  return $nets
}

# The slowest buffer on the worst recovery path takes the next size, until
# recovery keeps the margin or no buffer on that path can grow; the changes
# go to the report handle.
proc repair_recovery {report margin_ns rounds} {
  set resized {}
  set worst ""
  for {set round 0} {$round < $rounds} {incr round} {
    set worst ""
    foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {[string match */RESET_B [get_full_name [$end pin]]]} {
        set worst $end
      }
    }
    if {$worst eq "" || 1e9 * [$worst slack] >= $margin_ns} {
      break
    }
    set slowest ""
    set slowest_delay 0.0
    foreach pin [[$worst path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$pin instance]
      if {![regexp {^sg13g2_buf_(1|2|4)$} [get_property $inst ref_name]]} {
        continue
      }
      set delay [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins [get_full_name $inst]/A] arrival_max_rise]}]
      if {$delay > $slowest_delay} {
        set slowest $inst
        set slowest_delay $delay
      }
    }
    if {$slowest eq ""} {
      break
    }
    set master [get_property $slowest ref_name]
    regexp {_(\d+)$} $master -> drive
    set stronger sg13g2_buf_[expr {$drive * 2}]
    replace_cell [get_full_name $slowest] $stronger
    lappend resized "[get_full_name $slowest] $master to $stronger"
  }
  set slack [expr {$worst eq "" ? "none" : [format "%.3f ns" [expr {1e9 * [$worst slack]}]]}]
  puts $report "[llength $resized] reset buffers sized up for recovery, worst recovery slack then $slack"
  foreach line $resized {
    puts $report "  $line"
  }
}

# Delay cells on reset nets where a recovery check through them fails take
# the buffer's master, and keep it only where removal still has the hold
# margin; the changes go to the report handle.
proc reset_delay_cells {report margin_ns hold_margin_ns buffer} {
  set swapped {}
  foreach net [reset_nets] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$pin instance]
      set master [get_property $inst ref_name]
      if {![string match sg13g2_dlygate* $master] || [get_property $pin slack_max] >= $margin_ns} {
        continue
      }
      set name [get_full_name $inst]
      replace_cell $name $buffer
      if {[get_property [get_pins $name/X] slack_min] < $hold_margin_ns} {
        replace_cell $name $master
        continue
      }
      lappend swapped "$name $master to $buffer"
    }
  }
  puts $report "[llength $swapped] delay cells on reset nets swapped for buffers"
  foreach line $swapped {
    puts $report "  $line"
  }
}
