# Global placement, scan stitching, electrical repair and legal placement
source flow/open.tcl
source flow/scan.tcl
source flow/spares.tcl

# A level's own stitcher, spare groups, memory hold cells and long-net
# repeaters replace or add to the common procs.
foreach script {scan spares memory_hold repeaters} {
  if {[file exists flow/$level/$script.tcl]} {
    source flow/$level/$script.tcl
  }
}
open_design $::env(INPUT)

set_dont_use $place(dont_use)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# Global placement
set placement_args [list -density $place(density) -skip_io]
lappend placement_args [expr {$place(timing_driven) ? "-timing_driven" : "-disable_timing_driven"}]
global_placement {*}$placement_args

# Fences serve global placement only. Repair buffers join no group, and the
# legalizer keeps every other cell out of a fence (DPL-0036), so they go here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Scan chains
scan_stitch_chains $place(scan_column_um)

# Port buffers
# Every chain input gets a delay cell in place of its buffer, because a hop
# between lanes sees the derate on the clock paths that the two lanes do not
# share. Setup repair runs without buffer removal, so that it keeps them.
buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)
set delay_master [[ord::get_db] findMaster $place(chain_delay_cell)]
set chain_delays 0
foreach port [get_ports -quiet $place(chain_inputs)] {
  foreach iterm [[[sta::sta_to_db_port $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst swapMaster $delay_master
      incr chain_delays
    }
  }
}
puts "chain input delay cells: $chain_delays"

# Memory input hold cells of a level that asks for them
if {[info procs memory_hold_cells] ne ""} {
  memory_hold_cells
}

# Repeaters of a level's long nets, which every later repair leaves alone
if {[info procs long_net_repeaters] ne ""} {
  long_net_repeaters
}

# Electrical and setup repair
# Setup is repaired here against ideal clocks already, since fanout repair
# leaves long chains of small buffers that the tree stage would inherit.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Spares
spare_groups_place

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
write_stage 4_place
source flow/report.tcl
report_stage place
