# Read-back of both netlists, one corner's parasitics and one mode's constraints in sta (sta -exit scripts/handoff/timing.tcl)
source scripts/flat_design.tcl

set check "handoff timing"
require_env $check {HANDOFF MODE CORNER}
set handoff $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(CORNER)
set check "handoff timing $mode $corner"
set sdc sif_$mode.sdc
foreach name [list sif_lane.v sif.v $sdc sif_$corner.spef sif_lane_$corner.spef] {
  require_file $check $handoff/$name
}

# The constraints must stand alone: no Tcl of their own and no path of the
# place where they were written.
set handle [open $handoff/$sdc]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  set word [lindex [split [string trim $line]] 0]
  if {$word in {source proc set if foreach for while exec} || [string match read_* $word] ||
      [regexp {::env|\[info script\]|\[file |(^|[\s\{"])/(opt|work|var|tmp|home|usr)/} $line]} {
    check_fail $check "$sdc line $number does not stand alone: $line"
  }
}
close $handle

# Kit views
read_liberty [kit_cell_lib $corner]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty [kit_macro_view $macro lib $corner]
}

# Hand-off views, read from their own folder, with every message kept
cd $handoff
sta::redirect_string_begin
set failed [catch {
  read_verilog sif_lane.v
  read_verilog sif.v
  if {![link_design sif]} {
    error "cannot link sif"
  }
  set lanes [lmap cell [get_cells -hierarchical -filter "ref_name == sif_lane" *] {get_full_name $cell}]
  read_sdc $sdc
  read_spef sif_$corner.spef
  foreach lane $lanes {
    read_spef -path $lane sif_lane_$corner.spef
  }
} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -line -inline {^(?:Warning|Error)[^\n]*} $messages]
if {$failed && ![llength $warnings]} {
  check_fail $check $error
}
if {[llength $warnings]} {
  check_fail $check "[llength $warnings] warnings or errors reading the views, first: [lindex $warnings 0]"
}
if {![llength $lanes]} {
  check_fail $check "sif.v places no sif_lane"
}
puts "$check: sif_lane placed as [join $lanes {, }]"

# Every loaded net has parasitics
set missing [unannotated_loads $check]
if {[llength $missing]} {
  foreach item [lrange $missing 0 9] {
    puts "  no parasitics from [lindex $item 0] to [lindex $item 1]"
  }
  check_fail $check "[llength $missing] loads without parasitics"
}

report_checks -path_delay min_max -format full_clock_expanded
puts "PASS $check"
