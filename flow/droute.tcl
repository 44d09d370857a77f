# Detailed route
source flow/open.tcl
open_design $::env(INPUT) 0
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# The ECO's database is routed again under a name of its own.
set stage 6_route
if {[info exists ::env(ROUTED)]} {
  set stage $::env(ROUTED)
}

set route_args [list -or_seed $route(seed) -output_drc $out/${stage}_drc.rpt \
  -droute_end_iter $route(end_iteration) -verbose 1]
detailed_route {*}$route_args

# Antennas
# Detailed wiring can differ from the global route that the diodes were
# placed for, so diodes are added where it breaks a rule, and routed again.
# A corridor repeater's net is dont_touch, which odb enforces on connect too
# (ODB-0373), so it is lifted while the diodes go in. A diode is a load that
# the repeater pitch already counts, so the segment stays within its budget.
proc kept_nets {} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept $net
    }
  }
  return $kept
}
for {set round 0} {$round < $route(antenna_rounds) && [check_antennas] > 0} {incr round} {
  set kept [kept_nets]
  foreach net $kept {
    $net setDoNotTouch 0
  }
  repair_antennas
  foreach net $kept {
    $net setDoNotTouch 1
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $out/${stage}_antenna.rpt
write_stage $stage
