# Interim Liberty of the lane for the top, one corner a session
source flow/kit.tcl
set corner $::env(CORNER)
read_db $::env(INPUT)
read_liberty [kit_cell_lib $corner]
read_liberty [kit_macro_view RM_IHPSG13_2P_512x32_c2_bm_bist lib $corner]
source $kit(platform)/setRC.tcl

# The arcs come from estimated wires and an ideal clock, so they stand in only
# until the routed lane brings its own views. No driving cell is set on the
# clock port, which would count into every arc.
create_clock -name clk -period 8.695 [get_ports clk]
estimate_parasitics -placement
write_timing_model -library_name sif_lane_$corner -cell_name sif_lane $::env(OUT)/sif_lane_$corner.lib
