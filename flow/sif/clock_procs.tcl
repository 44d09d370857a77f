# Procedures of the top clock tree, shared by the tree stage and the ECO after routing

# Lane internal insertion at the slow corner, the mean of the clock port's
# early and late tree paths in the lane's Liberty
proc lane_insertion {} {
  set handle [open $::block_view($::floorplan(lane),slow)]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(.(\[0-9.\]+)" $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Register and memory clock pins below a net, through buffers and gates
proc clock_sinks {net} {
  set pins {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_*df* $master]} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend pins {*}[clock_sinks [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      lappend pins {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    }
  }
  return $pins
}

# Mean sink arrival of a branch: a strip's sinks below its net, or a lane's
# registers behind its clock pin
proc branch_arrival {kind name} {
  global insertion
  if {$kind eq "strip"} {
    return [mean_arrival [clock_sinks [[ord::get_db_block] findNet $name]]]
  }
  return [expr {[get_property [get_pins $name] arrival_max_rise] + $insertion}]
}

# Delays a branch at its head until its sinks' mean arrival meets the
# target: delay cells while they fit, then buffers for the rest. refresh is
# the command that brings the parasitics up to date after each cell.
proc balance_branch {branch target refresh} {
  global cts serial
  lassign $branch head_name kind sinks
  set head [get_pins $head_name]
  set arrival [branch_arrival $kind $sinks]
  set start $arrival
  foreach master $cts(balance_cells) {
    while {$serial < 80} {
      set net [get_nets -of_objects $head]
      lassign [[sta::sta_to_db_pin $head] getAvgXY] found x y
      insert_buffer -buffer_cell $master -net $net -load_pins $head \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clk_balance_$serial -net_name clk_balance_net_$serial
      # The new cell's name carries a suffix, so it is found from its load.
      set head [get_pins $head_name]
      set inserted [[sta::sta_to_db_pin $head] getNet]
      $inserted setSigType CLOCK
      incr serial
      {*}$refresh
      set before $arrival
      set arrival [branch_arrival $kind $sinks]

      # A cell that overshoots the target goes again, and the next smaller
      # cell is tried.
      if {$arrival > $target + $cts(balance_tolerance_ns)} {
        foreach iterm [$inserted getITerms] {
          if {[$iterm isOutputSignal]} {
            set last [$iterm getInst]
          }
        }
        set input [[$last findITerm A] getNet]
        [sta::sta_to_db_pin $head] disconnect
        odb::dbInst_destroy $last
        odb::dbNet_destroy $inserted
        [sta::sta_to_db_pin $head] connect $input
        set head [get_pins $head_name]
        {*}$refresh
        set arrival $before
        break
      }
    }
  }
  puts [format "clock branch %s: mean sink arrival %.3f ns, %.3f ns before balance, target %.3f ns" $head_name $arrival $start $target]
}
