# Latest arrival at each pin of PINS, on release 1.0's final top at the slow
# corner in functional mode (openroad -exit, LEVEL=sif)
source flow/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
read_db $::env(INPUT)
read_liberty [kit_cell_lib slow]
foreach macro $settings(macros) {
  read_liberty [kit_macro_view $macro lib slow]
}
foreach block $settings(blocks) {
  read_liberty $block_view($block,slow)
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach file $::env(SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

set handle [open $::env(OUTPUT) w]
foreach name $::env(PINS) {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    puts "ARRIVALS ERROR: no pin $name"
    exit 1
  }
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  puts $handle "$name $arrival"
  puts [format "ARRIVAL %s %.3f ns" $name $arrival]
}
close $handle
