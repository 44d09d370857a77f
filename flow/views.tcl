# Hand-off views of a hardened level, one per session: VIEW is abstract, a
# corner (slow, typ, fast) or a mode (func, shift, bist)
source flow/kit.tcl
set level $::env(LEVEL)
set out $::env(OUT)
set view $::env(VIEW)
source flow/$level/settings.tcl
set_thread_count $::env(NUM_THREADS)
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

if {$view eq "abstract"} {
  # Abstract with the TopMetal1 supply pins
  write_abstract_lef -bloat_occupied_layers $out/$level.lef

} elseif {$view in $kit(corners)} {
  # Timing of one corner, on its own extracted parasitics
  # The extraction rules are nominal, so the slow and fast corners scale
  # every resistance and capacitance by 12% up and down.
  read_corner $view
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $views(rc_rules)
  set factor $views(rc_factor,$view)
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $out/${level}_$view.spef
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

} else {
  # Constraints of one mode as the level was timed
  read_corner slow
  set ::clock_tree_built 1
  foreach file $views(sdc,$view) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${level}_$view.sdc
}
