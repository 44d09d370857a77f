# Top floorplan: outline, lanes, image memories, keep-outs, regions and pins
source flow/open.tcl
source flow/scan.tcl
open_design $::env(INPUT) 0

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Outline
# West strip, five channels with four lanes between them, east strip. The
# corridor takes whole rows under the lanes, and the lanes end on the top row.
set lane_master [$db findMaster $floorplan(lane)]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set lanes [instances_of $floorplan(lane)]
if {[llength $lanes] != 4} {
  error "expected four lanes, found [llength $lanes]"
}
set lane_pitch [expr {$lane_width + $floorplan(channel_um)}]
lassign $floorplan(margin) margin_x margin_y
set core_width [expr {$floorplan(west_um) + 4 * $lane_pitch + $floorplan(channel_um) + $floorplan(east_um)}]
set corridor [expr {$floorplan(corridor_rows) * $row_height}]
set core_height [expr {ceil(($corridor + $lane_height) / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core_top [expr {$margin_y + $core_height}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Lanes
# In order of their names from west to east, all at R0, so that every chain
# output faces the next lane's input at the same height.
set lane_x0 [expr {$margin_x + $floorplan(west_um) + $floorplan(channel_um)}]
set lane_y [expr {$margin_y + $corridor}]
set index 0
foreach lane $lanes {
  set x [expr {$lane_x0 + $index * $lane_pitch}]
  $lane setOrient R0
  $lane setLocation [dbu $x] [dbu $lane_y]
  $lane setPlacementStatus FIRM
  puts [format "%s at (%.2f, %.2f)" [$lane getName] $x $lane_y]
  incr index
}

# Image memories
# Image 0 lies against the north edge at R0 and image 1 on the corridor at MX,
# so both turn their pin edge toward the combiner between them.
set images [instances_of $floorplan(image)]
if {[llength $images] != 2} {
  error "expected two image memories, found [llength $images]"
}
set image_master [$db findMaster $floorplan(image)]
set east_x0 [expr {$lane_x0 + 4 * $lane_pitch}]
set image_x [expr {round(($east_x0 + ($floorplan(east_um) - [um [$image_master getWidth]]) / 2) / $site_width) * $site_width}]
set north_y [expr {$margin_y + $core_height - [um [$image_master getHeight]]}]
foreach image $images orient {R0 MX} y [list $north_y $lane_y] {
  $image setOrient $orient
  $image setLocation [dbu $image_x] [dbu $y]
  $image setPlacementStatus FIRM
  puts [format "%s at (%.2f, %.2f) %s" [$image getName] $image_x $y $orient]
}

# Keep-outs
# Rows are cut under the lanes and memories and a halo around them, so no
# cell or repair buffer can land there. There are no placement blockages,
# because the global placer counts every blockage against each fence region
# and then diverges (GPL-0305).
cut_rows -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

# Pins
# Echo ports line up with lane 0's echo chain inputs and the scan inputs with
# its scan inputs, so the distributor's bit slices lie straight between them.
# Scan outputs 0 to 7 face lane 3's scan outputs. The image stream leaves
# the middle of the east edge, the ring and chains 8 and 9 the north of the
# west edge, and the resets and scan controls its south end beside the
# corridor.
# The clock enters at the middle of the south edge.
proc pin_height {inst pin} {
  set mterm [[$inst getMaster] findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "no pin $pin on [[$inst getMaster] getName]"
  }
  set box [$mterm getBBox]
  lassign [$inst getLocation] x y
  return [um [expr {$y + ([$box yMin] + [$box yMax]) / 2}]]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_edge_pin {port edge y} {
  global die_width
  set x [expr {$edge eq "west" ? 0 : $die_width}]
  place_pin -pin_name $port -layer Metal3 -location [list $x $y] -pin_size {0.6 0.2} -force_to_die_boundary
}

proc place_edge_group {edge patterns y pitch} {
  foreach pattern $patterns {
    foreach port [ports_matching $pattern] {
      place_edge_pin $port $edge $y
      set y [expr {$y + $pitch}]
    }
  }
}

set lane0 [lindex $lanes 0]
set lane3 [lindex $lanes 3]
set pitch $floorplan(pin_pitch)
for {set bit 0} {$bit < 128} {incr bit} {
  place_edge_pin "echo_tdata\[$bit\]" west [pin_height $lane0 "ech_i_data\[$bit\]"]
}
set y [expr {[pin_height $lane0 "ech_i_data\[0\]"] - 4 * $pitch}]
place_edge_group west {echo_tvalid echo_tready echo_tlast echo_tuser} $y $pitch
for {set chain 0} {$chain < 8} {incr chain} {
  place_edge_pin "scan_in\[$chain\]" west [pin_height $lane0 "scan_in\[$chain\]"]
  place_edge_pin "scan_out\[$chain\]" east [pin_height $lane3 "scan_out\[$chain\]"]
}
set ring_y [expr {round(($core_top - 200) / 0.42) * 0.42}]
place_edge_group west {ring_clk ring_rst_n ring_din ring_en ring_upd ring_dout scan_in?8? scan_out?8? scan_in?9? scan_out?9?} $ring_y $pitch
set south_y [expr {round(($lane_y + 20) / 0.42) * 0.42}]
place_edge_group west {rst_n scan_en scan_mode} $south_y $pitch
set image_ports [concat [ports_matching img_tdata*] [ports_matching img_t?????]]
set image_y [expr {round(($margin_y + $core_height / 2 - [llength $image_ports] * $pitch / 2) / 0.42) * 0.42}]
place_edge_group east {img_tdata* img_tvalid img_tready img_tlast img_tuser} $image_y $pitch
set clock_x [expr {round($die_width / 2 / $site_width) * $site_width}]
place_pin -pin_name clk -layer Metal2 -location [list $clock_x 0] -pin_size {0.2 0.6} -force_to_die_boundary

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# Chain hops
# Every chain output of a lane must face the same input of the next lane.
foreach left [lrange $lanes 0 2] right [lrange $lanes 1 3] {
  foreach mterm [$lane_master getMTerms] {
    set name [$mterm getName]
    if {![regexp {^(ech|drn)_o_(.*)$} $name -> bus bit] && ![regexp {^scan_out(.*)$} $name -> bit]} {
      continue
    }
    set input [expr {[string match scan_out* $name] ? "scan_in$bit" : "${bus}_i_$bit"}]
    if {abs([pin_height $left $name] - [pin_height $right $input]) > 0.001} {
      error "$name of [$left getName] does not face $input of [$right getName]"
    }
  }
}

# Synthesis buffers
# ABC buffers for its own load model; repair_design buffers again from placement.
set buffers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers] > 0} {
  remove_buffers {*}[get_cells $buffers]
}
puts "removed [llength $buffers] synthesis buffers"

# Scan flops
# Swapped here because scan_replace crashes once the grid is built.
scan_swap_flops

# Regions
# The distributor, ring, configuration and BIST controller are fenced into
# the west strip, the combiner and image output into the east strip with the
# memories. The flops are swapped first, since a swap makes new instances.
set west_box [list [dbu $margin_x] [dbu $margin_y] [dbu [expr {$margin_x + $floorplan(west_um)}]] [dbu $core_top]]
set east_box [list [dbu $east_x0] [dbu $margin_y] [dbu [expr {$margin_x + $core_width}]] [dbu $core_top]]
foreach side {west east} {
  set region [odb::dbRegion_create $block $side]
  odb::dbBox_create $region {*}[set ${side}_box]
  set group [odb::dbGroup_create $region $side]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan(lane)} {
      continue
    }
    foreach pattern $floorplan(${side}_units) {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "region $side holds $members instances"
}

write_stage 2_floorplan
report_design_area
