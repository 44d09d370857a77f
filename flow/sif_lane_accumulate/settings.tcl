# Flow settings of the lane's accumulate slice, which are the lane's but for the outline, ports, chain and spares
source flow/sif_lane/settings.tcl

# floorplan
# The accumulators sit as in the lane, and the die is only as tall as the
# band above them in which the lane's placed database at 8.000 ns holds the
# accumulate cells (99% of them below y = 297 um) and rotate's registers
# that drive them (up to the row ending at y = 362.88 um). That is 95 rows
# of core, so the die comes to 366.66 um.
set floorplan(die) {1440 367}
set floorplan(north_macros) {}

# Each group of north ports is spread in bit order over the span in x (um)
# where the lane places the group's drivers, or for an output its loads.
set floorplan(north_pin_pitch) 0.96
set floorplan(north_pins) {
  {rotated_i* 465 555}
  {rotated_q* 768 1003}
  {rotated_sign_i 555 555}
  {rotated_sign_q 1003 1003}
  {cross_word* 1057 1074}
  {rotated_word* 1074 1093}
  {rotated_drain* 1084 1084}
  {rotated_update* 1095 1095}
  {echo_* 1034 1088}
  {bist_en 1075 1075}
  {bist_write 1105 1105}
  {bist_read 425 425}
  {bist_addr* 1038 1112}
  {bist_data* 1162 1162}
  {rst_n 723 723}
  {drain_push 1002 1002}
  {drain_i* 309 685}
  {drain_q* 716 1350}
  {credit 1111 1111}
  {accumulator_i* 275 604}
  {accumulator_q* 826 1325}
}

# The clock and the scan controls enter in the gap between the
# accumulators, as in the lane, and the one chain crosses the band.
set floorplan(south_pins) {clk scan_en scan_mode}
set floorplan(chain_pins) {
  {scan_in* scan_out* 298}
}

# scan
set scan(chains) 1

# spares
# One row of groups over the band and the one in the gap, which is what the
# lane's grid puts inside this outline.
set spare(rows) 1
