# Last repairs on the routed database, judged on its own extraction: a
# level's own edits, hold, then legal placement and a full detailed route
source flow/routed.tcl
open_routed $::env(INPUT)
set block [ord::get_db_block]

# Extraction
extract_nominal $out/6_post_eco_input.spef
read_corner_spefs $out/6_post_eco_input.spef $out/post_eco

proc report_slack {handle label} {
  global kit
  puts $handle $label
  foreach corner $kit(corners) {
    puts $handle [format "  %s setup_wns_ns %.3f hold_wns_ns %.3f" $corner \
      [expr {1e9 * [sta::worst_slack_scene $corner max]}] [expr {1e9 * [sta::worst_slack_scene $corner min]}]]
  }
  flush $handle
}
set report [open $out/post_eco.rpt w]
report_slack $report "routed layout"

# Cells as routed
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# A level's own edits, which may hold nets out of hold repair
set held_nets {}
if {[file exists flow/$level/post_eco.tcl]} {
  source flow/$level/post_eco.tcl
}

# Hold
repair_timing -hold -hold_margin $post_eco(hold_margin_ns) -setup_margin $post_eco(setup_keep_ns)
if {[llength $held_nets]} {
  unset_dont_touch $held_nets
}

# Endpoints that hold repair leaves get one delay cell in front of the pin,
# where setup has room for it.
set delays 0
foreach path [find_timing_paths -path_delay min -slack_max $post_eco(hold_margin_ns) \
  -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$path pin]
  if {[sta::Pin_is_top_level_port $pin] || [get_property $pin slack_max] < $post_eco(delay_setup_ns)} {
    puts "post_eco: [get_full_name $pin] keeps its hold miss"
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $post_eco(delay_cell) -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name post_eco_hold_$delays -net_name post_eco_hold_net_$delays
  incr delays
}

# Placement of the new and resized cells
# Cells that kept their master and place are locked, so that only the rest
# move. The detailed router stops on the routed wires of untouched nets at
# port and memory pins (DRT-1010, non-orthogonal wire), so every signal wire
# goes and the router draws the whole design again on the updated guides.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] master location status
    $inst setPlacementStatus $status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $out/post_eco_congestion.rpt
puts $report "$changed cells new, resized or moved, on [dict size $nets] nets, $delays delay cells"

# Routing
set route_args [list -or_seed $route(seed) -output_drc $out/6_post_eco_drc.rpt \
  -droute_end_iter $route(end_iteration) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $route(antenna_rounds) && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $out/6_post_eco_antenna.rpt
write_stage 6_post_eco
file delete $out/6_post_eco_input.spef
close $report
exec cat $out/post_eco.rpt >@ stdout
