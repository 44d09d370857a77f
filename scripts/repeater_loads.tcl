# Largest loads on the corridor repeaters' nets at slow, from a sign-off run (sta; SIGNOFF=output folder, LANE_LIB=lane slow Liberty)
foreach name {SIGNOFF LANE_LIB} {
  if {![info exists ::env($name)]} {
    puts "FAIL repeater_loads: $name is not set"
    exit 1
  }
}
set run $::env(SIGNOFF)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(LANE_LIB)
read_verilog $run/layout/final.v
link_design sif
read_spef $run/parasitics/slow_1p08V_125C.spef

set loads {}
foreach pin [get_pins -hierarchical long_net_repeater_*/X] {
  set net [get_full_name [get_nets -of_objects $pin]]
  set text [sta::redirect_string_begin; report_net -digits 5 $net; sta::redirect_string_end]
  if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> total]} {
    puts "FAIL repeater_loads: no total capacitance for $net"
    exit 1
  }
  lappend loads [list [expr {1000.0 * $total}] $net]
}
if {[llength $loads] == 0} {
  puts "FAIL repeater_loads: no repeater in $run/layout/final.v"
  exit 1
}
set loads [lsort -real -decreasing -index 0 $loads]
foreach item [lrange $loads 0 4] {
  puts [format "%8.1f fF  %s" {*}$item]
}
puts [format "repeater_loads: %d nets, largest %.1f fF" [llength $loads] [lindex $loads 0 0]]
