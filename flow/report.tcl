# Short stage reports: timing at the slow corner, instances and utilization

proc count_instances {} {
  set cells 0
  set cell_area 0
  set macro_area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [list $cells $cell_area $macro_area $core_area]
}

proc report_stage {stage} {
  global out
  set handle [open $out/$stage.rpt w]
  lassign [count_instances] cells cell_area macro_area core_area
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts $handle [format "instances %d (without fill, decap and spares)" $cells]
  puts $handle [format "cell_area_um2 %.0f" $cell_area]
  puts $handle [format "macro_area_um2 %.0f" $macro_area]
  puts $handle [format "core_area_um2 %.0f" $core_area]
  puts $handle [format "utilization_pct %.2f" $utilization]
  puts $handle [format "setup_wns_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd max]}]]
  puts $handle [format "setup_tns_ns %.3f" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
  puts $handle [format "hold_wns_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd min]}]]
  close $handle
  exec cat $out/$stage.rpt >@ stdout

  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $out/${stage}_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $out/${stage}_paths.rpt
}

# Clock arrivals at the slow corner by kind of sink, without derates. A flop
# behind a clock gate counts as gated.
proc clock_gate_above {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

proc report_clock_arrivals {file} {
  set handle [open $file w]
  unset_timing_derate
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[$master isBlock]} {
      set kind macro
      set pins {A_CLK B_CLK}
    } elseif {[string match sg13g2_*df* [$master getName]]} {
      set kind flop
      set pins CLK
    } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
      set kind gate
      set pins CLK
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {$kind eq "flop"} {
        set kind [expr {[clock_gate_above [$iterm getNet]] eq "" ? "free_flop" : "gated_flop"}]
      }
      set time [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
      lappend arrivals($kind) $time
      if {$kind ne "gate"} {
        lappend arrivals(sinks) $time
      }
    }
  }
  foreach kind {free_flop gated_flop macro sinks gate} {
    if {![info exists arrivals($kind)]} {
      continue
    }
    set values [lsort -real $arrivals($kind)]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts $handle [format "%-10s %5d  min %.3f  mean %.3f  max %.3f  spread %.3f" $kind [llength $values] \
      [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  close $handle
  exec cat $file >@ stdout
}

# Delay cells: all of them, and those in front of a macro input
proc report_delay_cells {file} {
  set handle [open $file w]
  set total 0
  set macro_inputs 0
  set covered 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      incr total
    }
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
        continue
      }
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getMaster]
        }
      }
      if {$driver eq "" || [string match sg13g2_tie* [$driver getName]]} {
        continue
      }
      incr macro_inputs
      if {[string match sg13g2_dlygate* [$driver getName]] || [string match sg13g2_buf_* [$driver getName]]} {
        incr covered
      }
    }
  }
  puts $handle "delay_cells $total"
  puts $handle "driven_macro_inputs $macro_inputs"
  puts $handle "macro_inputs_behind_buffer_or_delay $covered"
  close $handle
  exec cat $file >@ stdout
}

# Delay cells behind the chain inputs
proc report_chain_delays {file patterns} {
  set handle [open $file a]
  set ports 0
  set delayed 0
  foreach port [get_ports $patterns] {
    incr ports
    foreach iterm [[[sta::sta_to_db_port $port] getNet] getITerms] {
      if {[string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} {
        incr delayed
      }
    }
  }
  puts $handle "chain_inputs $ports"
  puts $handle "chain_inputs_with_delay_cell $delayed"
  close $handle
}
