# Hand-off views of a hardened level, one per session: VIEW is abstract, a
# corner (slow, typ, fast) or a mode (func, shift, bist)
source flow/routed.tcl
set view $::env(VIEW)
read_db $out/final.odb

proc read_corner {corner} {
  global kit settings
  define_corners $corner
  read_liberty [kit_cell_lib $corner]
  foreach macro $settings(macros) {
    read_liberty [kit_macro_view $macro lib $corner]
  }
  if {[info exists settings(blocks)]} {
    foreach block $settings(blocks) {
      read_liberty $::block_view($block,$corner)
    }
  }
}

# Earliest and latest latency of a clock at its registers, with the blocks'
# own clock tree paths, keyed by edges and min or max (rise,fall,max)
proc clock_latencies {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 9
  set report [sta::redirect_string_end]
  set latencies [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source end]} {
      continue
    }
    if {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> min max]} {
      dict set latencies $source,$end,min $min
      dict set latencies $source,$end,max $max
    }
  }
  if {![dict size $latencies]} {
    error "no clock latency of [get_name $clock] in\n$report"
  }
  return $latencies
}

# Each clock pin's min and max_clock_tree_path values in a written model. A
# negative_unate arc's cell_rise counts from the clock's fall.
proc rewrite_clock_tree_paths {lib latencies} {
  set handle [open $lib]
  set lines [split [read $handle] \n]
  close $handle
  set pin ""
  set sense ""
  set type ""
  set edge ""
  set written [dict create]
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_sense : (\S+);} $line -> sense]} {
    } elseif {[regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> type]} {
    } elseif {[regexp {^\s*timing_type : } $line]} {
      set type ""
    } elseif {[regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
    } elseif {$type ne "" && [dict exists $latencies $pin]
              && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
      set source $edge
      if {$sense eq "negative_unate"} {
        set source [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      set key $source,$edge,$type
      if {![dict exists $latencies $pin $key]} {
        error "no $key latency for $pin in $lib"
      }
      set line [format {%s%.5f%s} $head [dict get $latencies $pin $key] $tail]
      dict incr written $pin
    }
    lappend result $line
  }
  foreach pin [dict keys $latencies] {
    if {![dict exists $written $pin]} {
      error "no clock tree path of $pin in $lib"
    }
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $result \n]
  close $handle
}

if {$view eq "abstract"} {
  # Abstract with the TopMetal1 supply pins
  write_abstract_lef -bloat_occupied_layers $out/$level.lef

} elseif {$view in $kit(corners)} {
  # Timing of one corner, on the corner's parasitics as sign-off reads them
  read_corner $view
  extract_nominal $out/${level}_${view}_nominal.spef
  write_corner_spef $out/${level}_${view}_nominal.spef $view $out/${level}_$view.spef
  file delete $out/${level}_${view}_nominal.spef
  read_spef $out/${level}_$view.spef

  # The functional constraints without the port driver, which
  # write_timing_model would count into every arc
  set ::lane_view 1
  set ::clock_tree_built 1
  foreach file $views(sdc,func) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${level}_$view $out/${level}_$view.lib

  # write_timing_model picks each clock's earliest and latest register by its
  # arrival plus the clock tree path of the block that holds it, but writes
  # the arrival at the block's pin alone. The top's latest register sits in a
  # lane, so its maximum came out below its minimum. The pair is written again
  # from the whole latency, without derates as in the rest of the model.
  unset_timing_derate
  set port_clocks [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        dict lappend port_clocks [get_full_name $source] $clock
      }
    }
  }
  set latencies [dict create]
  dict for {port clocks} $port_clocks {
    if {[llength $clocks] == 1} {
      dict set latencies $port [clock_latencies $clocks]
    }
  }
  rewrite_clock_tree_paths $out/${level}_$view.lib $latencies

} else {
  # Constraints of one mode as the level was timed
  # The port budgets count from the mean clock arrival at the registers, so
  # the slow corner's parasitics are read before the SDC.
  read_corner slow
  extract_nominal $out/${level}_${view}_nominal.spef
  write_corner_spef $out/${level}_${view}_nominal.spef slow $out/${level}_${view}_slow.spef
  read_spef $out/${level}_${view}_slow.spef
  file delete $out/${level}_${view}_nominal.spef $out/${level}_${view}_slow.spef
  set ::clock_tree_built 1
  foreach file $views(sdc,$view) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${level}_$view.sdc
}
