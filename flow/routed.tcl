# Routed database for the stages after detailed routing, and its parasitics
source flow/open.tcl

proc open_routed {input} {
  global place route
  open_design $input
  set_dont_use $place(dont_use)
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
  foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Cut resistances as the kit's technology LEF gives them. The platform's
# setRC.tcl sets every via to a tenth of that, and the database keeps it.
proc kit_cut_resistances {} {
  global kit
  set handle [open $kit(tech_lef)]
  set layer ""
  set cut 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      set cut 0
    }
  }
  close $handle
}

# Extraction at nominal, and each corner's SPEF from it
# The kit's reference rules are nominal. Each corner scales only the
# capacitance, through the SPEF's C_UNIT, by the spread of the kit's own
# minimum and maximum rule sets.
proc extract_nominal {spef} {
  global views
  kit_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $views(rc_rules)
  write_spef $spef
}

proc write_corner_spef {nominal corner spef} {
  global views
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $views(rc_factor,$corner) PF" scaled]} {
    error "no C_UNIT line in $nominal"
  }
  set handle [open $spef w]
  puts -nonewline $handle $scaled
  close $handle
}

proc read_corner_spefs {nominal prefix} {
  global kit
  foreach corner $kit(corners) {
    write_corner_spef $nominal $corner ${prefix}_$corner.spef
    read_spef -corner $corner ${prefix}_$corner.spef
    file delete ${prefix}_$corner.spef
  }
}
