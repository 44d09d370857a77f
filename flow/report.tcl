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
