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
