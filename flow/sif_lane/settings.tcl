# Flow settings of the lane, by stage

set settings(macros) {RM_IHPSG13_2P_512x32_c2_bm_bist}

# synthesis
set synth(blackboxes) {}
set synth(keep_hierarchy) {sif_lane_*}
set synth(period_ps) 8000
set synth(abc_driver) sg13g2_buf_4
set synth(abc_load_ff) 6.0

# floorplan
# The width follows from two echo banks side by side with a 60 um gap. The
# height gives 54% utilization for about 476,000 um2 of cells once the tree
# and hold repair have added theirs to the 433,000 um2 placed from the first
# synthesis.
set floorplan(die) {1440 1403}
set floorplan(margin) {4.32 3.78}
set floorplan(utilization_pct) 54.0
set floorplan(sram) RM_IHPSG13_2P_512x32_c2_bm_bist
set floorplan(north_macros) {*even_bank* *odd_bank*}
set floorplan(north_orient) R0
set floorplan(south_macros) {*i_bank* *q_bank*}
set floorplan(south_orient) MX
set floorplan(macro_halo) 10.0

# Chain pins face each other at equal heights on the west and east edges:
# west ports, east ports and the height of the lowest pair in um.
set floorplan(pin_pitch) 1.68
set floorplan(chain_pins) {
  {drn_i_* drn_o_* 300}
  {scan_in* scan_out* 560}
  {ech_i_* ech_o_* 800}
}
set floorplan(south_pins) {clk rst_n lane_id* scan_en scan_mode bist_* drn_hold ping_done}
set floorplan(south_pin_pitch) 0.96

# scan
set scan(chains) 8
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
# TopMetal1 stripes are the lane's supply pins, and the top's TopMetal2 straps
# land on them along their length. Cell rows join them through narrow via
# stacks, which leave most vertical tracks free.
set pdn(rail_width) 0.44
set pdn(stripe_width) 8.0
set pdn(stripe_pitch) 50.4
set pdn(stripe_offset) 12.6
set pdn(stack_columns) 4
set pdn(macro_strap_width) 4.0
set pdn(macro_strap_pitch) 20.0
set pdn(macro_strap_offset) 20.0

# placement
set place(density) 0.55
set place(timing_driven) 1
set place(scan_column_um) 40.0
set place(port_buffer) sg13g2_buf_2
set place(chain_inputs) {ech_i_* drn_i_* scan_in*}
set place(chain_delay_cell) sg13g2_dlygate4sd3_1
set place(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# spares
# A group of about 240 um2 on a grid of 7 by 5 over the middle band leaves no
# point of it more than 140 um from a group, and the 37 groups make about 1.8%
# of the cell area.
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
set spare(columns) 7
set spare(rows) 5

# routing
set route(signal_layers) Metal2-Metal5
set route(clock_layers) Metal2-Metal5

# clock tree
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most eight sinks.
set cts(root_buffer) sg13g2_buf_16
set cts(buffers) {sg13g2_buf_8}
set cts(cluster_size) 8
# A read register that the tree clocks before its memory goes behind one
# sg13g2_buf_2, about 0.1 ns at the slow corner.
set cts(read_delay_buffer) sg13g2_buf_2
set cts(read_clock_margin_ns) 0.05
set cts(cluster_diameter_um) 100
set cts(buffer_distance_um) 200
# Hold is repaired with a small margin at the tree, where wires are only
# estimated, and with more after global route.
set cts(hold_margin_ns) 0.05
set cts(setup_margin_ns) 0.0
# Metal2 carries most cell pin access and crowds first, so global routing
# keeps more of it in reserve than of the upper layers.
set route(layer_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route(seed) 1
set route(setup_margin_ns) 0.05
set route(hold_margin_ns) 0.1
set route(end_iteration) 64
set route(antenna_rounds) 3
# Repair after global route sees estimated wires, and sign-off reads
# extracted ones 12% heavier at the slow corner, so slew, load and hold keep
# a margin.
set route(slew_margin_pct) 20
set route(cap_margin_pct) 20
# Setup repair strung 46 rebuffer cells on a read register's side load
# (i_bank.b_data[0] to sum_i[2], -1.09 ns at global route), so the chains
# come out after the first setup repair and the repair runs again.
set route(remove_chains) 1

# decap
# The share is taken above the 3% target, so that rounding in short runs
# cannot leave it under.
set decap(cells) {sg13g2_decap_8 sg13g2_decap_4}
set decap(share_pct) 3.3
set decap(reach_um) 20.0
set decap(near_share) 0.7
# Beyond the share, decap takes a third of every free run, which brings
# Activ over the kit's 35% global density. Three quarters of every run routed
# badly (1,235 router violations after three passes), so decap also keeps two
# sites from the logic cells at each end of a run.
set decap(run_fill) 0.35
set decap(edge_sites) 2

# ECO on the routed database
# Hold is repaired on extracted parasitics with 0.08 ns to spare: the 0.1 ns
# margin at global route left 0.025 ns of misses at sign-off, 0.06 ns on the
# extraction left 0.004 ns at the fast corner, and flat timing of the whole
# hierarchy reads hold inside a block a few picoseconds worse than the block
# alone. The ECO is one round. A net whose far loads lie over 700 um from
# its driver gets a buffer half way: a 700 um wire loads its driver with
# about 190 fF at the slow corner, well inside the 300 fF limit.
set eco(hold_margin_ns) 0.08
set eco(setup_keep_ns) 0.05
set eco(delay_cell) sg13g2_dlygate4sd1_1
set eco(delay_setup_ns) 1.0
set eco(split_um) 700
set eco(split_buffer) sg13g2_buf_2
# A memory output whose nearest load lies over 40 um away (about 10 fF of
# wire) gets a buffer 12 um from its pin.
set eco(macro_reach_um) 40
set eco(macro_buffer_um) 12
set eco(macro_buffer) sg13g2_buf_4


# ECO after routing
# The full route after the ECO moved wires enough to leave one macro input
# 0.024 ns short of hold at the fast corner, so the routed database is
# repaired once more on its own extraction and routed again on its guides.
set post_eco(hold_margin_ns) 0.05
set post_eco(setup_keep_ns) 0.05
set post_eco(delay_cell) sg13g2_dlygate4sd1_1
set post_eco(delay_setup_ns) 1.0
# Nine tenths of the cells' 2.507 ns slew limit at the slow corner
set post_eco(slow_net_ns) 2.25
set post_eco(slow_net_buffer) sg13g2_buf_4
set post_eco(recovery_rounds) 40
set post_eco(reset_buffer) sg13g2_buf_2
set post_eco(swap_from) sg13g2_dlygate4sd3_1
set post_eco(swap_to) sg13g2_dlygate4sd2_1
set post_eco(swap_hold_ns) 0.15

# finish
set finish(fill_rules) flow/sif_lane/fill.json
set finish(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# views
set views(rc_rules) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set views(rc_factor,slow) 1.12
set views(rc_factor,typ) 1.0
set views(rc_factor,fast) 0.88
foreach mode {func shift bist} {
  set views(sdc,$mode) [list constraints/sif_lane/$mode.sdc constraints/sif_lane/clocks.sdc constraints/sif_lane/io.sdc]
}
