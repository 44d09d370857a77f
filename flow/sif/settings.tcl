# Flow settings of the top, by stage

# The lane's memory is listed too, since elaboration reads the lane's memory
# wrapper although the lane itself is a black box.
set settings(macros) {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# hardened levels
# The lane's views come from its routed database.
set settings(blocks) {sif_lane}
set block_view(sif_lane,lef) build/sif_lane/sif_lane.lef
set block_view(sif_lane,gds) build/sif_lane/final.gds
foreach corner {slow fast typ} {
  set block_view(sif_lane,$corner) build/sif_lane/sif_lane_$corner.lib
}

# synthesis
# Units keep their hierarchy, so that every cell carries its unit's name into
# the placement regions.
set synth(blackboxes) {sif_lane}
set synth(blackbox_parameters) {sif_lane PHASE_ENTRIES}
set synth(keep_hierarchy) {sif_distributor* sif_ring* sif_config* sif_bist* sif_combiner* sif_image_out*}
set synth(period_ps) 8000
set synth(abc_driver) sg13g2_buf_4
set synth(abc_load_ff) 6.0

# floorplan
# Widths are whole sites and heights whole rows, margins included, so that
# the rows line up with the lanes. The west and east strips are sized so that
# no supply strap comes within 5 um of the ring's west and east sides.
set floorplan(margin) {50.4 52.92}
set floorplan(west_um) 150.24
set floorplan(channel_um) 39.84
set floorplan(east_um) 831.36
set floorplan(corridor_rows) 21
set floorplan(lane) sif_lane
set floorplan(image) RM_IHPSG13_1P_512x64_c2_bm_bist
set floorplan(macro_halo) 5.0
set floorplan(pin_pitch) 1.68

# Units by region, as instance name patterns. The image memories join the
# east region, so that the placer counts their area there.
set floorplan(west_units) {u_distributor/* u_ring/* u_config/* u_bist/* core_reset* ring_reset*}
set floorplan(east_units) {u_combiner/* u_image_out/*}

# scan
# Chains 0 to 7 pass through the lanes and the east strip, chain 8 holds
# the ring_clk flops and chain 9 the west strip's clk flops.
set scan(chains) 10
set scan(lane_chains) 8
set scan(ring_chain) 8
set scan(west_chain) 9
set scan(flop_pairs) {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan(enable) scan_en
set scan(inputs) scan_in
set scan(outputs) scan_out
set scan(synchronizers) {*.meta$*}

# power grid
# Straps lie on the lane's TopMetal1 supply pins and on a pair in every
# channel, so the pattern repeats at the lane pitch across the die.
set pdn(rail_width) 0.44
set pdn(stripe_width) 8.0
set pdn(strap_width) 10.0
set pdn(channel_straps) {VDD 12.0 VSS 28.0}
set pdn(stack_columns) 4
set pdn(ring_width) 20.0
set pdn(ring_spacing) 5.0
# The ring keeps 4 um off the core, since pdngen cuts it back where it comes
# within TopMetal1 spacing of a lane's blockage.
set pdn(ring_offset) 4.0
set pdn(tm2_clearance) 5.0
set pdn(tap_width) 20.0
set pdn(tap_count) 5
set pdn(north_taps) {VDD VSS VDD VSS VDD}
set pdn(south_taps) {VSS VDD VSS VDD VSS}
set pdn(macro_strap_width) 4.0
set pdn(macro_strap_pitch) 20.0
set pdn(macro_strap_offset) 20.0

# placement
set place(density) 0.45
set place(timing_driven) 1
set place(scan_column_um) 40.0
set place(port_buffer) sg13g2_buf_2
# The top's chain inputs are the lanes' own, which carry their delay cells.
set place(chain_inputs) {}
set place(chain_delay_cell) sg13g2_dlygate4sd3_1
set place(hold_macros) {RM_IHPSG13_1P_512x64_c2_bm_bist}
set place(hold_cell) sg13g2_dlygate4sd3_1
set place(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
# Nets that pass a lane get repeaters along the corridor before repair, at
# most a pitch of wire apart, and no later repair touches them. The pitch
# holds a segment with its full fanout to 600 fF less the margin, and a net
# is long beyond the reach of a 300 fF flop (the specification's Timing
# section, Corridor repeaters).
set place(repeater_cell) sg13g2_buf_8
set place(repeater_pitch_um) 1650
set place(repeater_reach_um) 650
set place(repeater_fanout) 8

# spares
# Groups of about 240 um2 are placed greedily at the top's flops until every
# flop lies within reach of one, and more go on the same flops until the
# share is met.
set spare(cells) {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_mux2_1 2
  sg13g2_buf_2 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
}
set spare(tie) sg13g2_tielo
set spare(tie_pin) L_LO
set spare(tie_fanout) 8
set spare(reach_um) 120.0
set spare(share_pct) 1.8

# routing
set route(signal_layers) Metal2-Metal5
set route(clock_layers) Metal2-Metal5
set route(layer_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route(seed) 1
set route(setup_margin_ns) 0.05
set route(hold_margin_ns) 0.1
set route(end_iteration) 64
set route(antenna_rounds) 3
set route(slew_margin_pct) 20
set route(cap_margin_pct) 20
# Setup repair strung up to 30 rebuffer cells in a chain on the combiner's
# carry paths (3.5 ns from u_combiner/read_pick to the image store's old
# write register in release 1.0, which then missed by 0.44 ns). Taking them out at global route made the repair
# that follows place wire buffers over the lanes, which its own legalizer
# cannot place (DPL-0036), so the chains go in the ECO after routing.
set route(remove_chains) 0
set route(block_antenna_cell) sg13g2_antennanp
# Repair buffers on nets along a lane can land over it, up to half its
# height from the nearest row.
set groute(max_displacement_um) {800 800}

# clock tree
# The trunk runs in the corridor as a binary tree over the four lane clock
# pins, and the top's own sinks hang on a branch of the root that is delayed
# to the lanes' mean register arrival.
set cts(root_buffer) sg13g2_buf_16
set cts(buffers) {sg13g2_buf_8}
set cts(trunk_buffer) sg13g2_buf_16
set cts(trunk_step_um) 400.0
set cts(balance_cells) {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8 sg13g2_buf_2}
set cts(balance_tolerance_ns) 0.03
set cts(cluster_size) 8
# A read register that the tree clocks before its memory goes behind one
# sg13g2_buf_2, about 0.1 ns at the slow corner.
set cts(read_delay_buffer) sg13g2_buf_2
set cts(read_clock_margin_ns) 0.05
set cts(cluster_diameter_um) 100
set cts(buffer_distance_um) 200
set cts(hold_margin_ns) 0.05
set cts(setup_margin_ns) 0.0

# decap
set decap(cells) {sg13g2_decap_8 sg13g2_decap_4}
set decap(share_pct) 3.3
set decap(reach_um) 20.0
set decap(near_share) 0.7
set decap(run_fill) 0.35
set decap(edge_sites) 2

# ECO after routing
# The clock branches are balanced again and hold is repaired on the routed
# database's own extraction, then routed again on its guides. Hold repair at
# global route, with 0.1 ns on estimated wires, had left image 1's BIST
# inputs 0.042 ns short at the fast corner.
set post_eco(hold_margin_ns) 0.05
set post_eco(setup_keep_ns) 0.05
set post_eco(delay_cell) sg13g2_dlygate4sd1_1
set post_eco(delay_setup_ns) 1.0

# finish
set finish(fill_rules) flow/sif/fill.json
set finish(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# views
set views(rc_rules) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set views(rc_factor,slow) 1.12
set views(rc_factor,typ) 1.0
set views(rc_factor,fast) 0.88
foreach mode {func shift bist} {
  set views(sdc,$mode) [list constraints/sif/$mode.sdc constraints/sif/clocks.sdc constraints/sif/io.sdc constraints/sif/crossings.sdc]
}
