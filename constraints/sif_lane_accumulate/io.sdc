# sif_lane_accumulate ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load -pin_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers, as in the lane
source /opt/signoff/sdc.tcl
set lane_edge [at_mean_arrival clk]

# The delays stand for the rest of the lane as its placed database at
# 8.000 ns shows it. An input's delay is the latest time in its group at
# which the lane's driver of that net switches, less what the driving cell
# and port buffer take here, so that the port buffer switches when the
# lane's driver does. An output's delay makes its port buffer's input settle
# when the earliest of the lane's loads in its group must, with the port
# buffer and its wire taken out.

# Rotate
# rotated_i[7] leaves rotate's register at 0.612 ns and takes 0.300 ns to its port buffer's output here.
set_input_delay {*}$lane_edge 0.312 [get_ports rotated_i*]
# rotated_q[1] leaves at 0.519 ns and takes 0.179 ns. The copies of the
# addend's sign come from registers beside those of rotated_i and rotated_q,
# and take the later of the two delays.
set_input_delay {*}$lane_edge 0.340 [get_ports {rotated_q* rotated_sign_*}]
# rotated_drain leaves at 0.516 ns and takes 0.319 ns.
set_input_delay {*}$lane_edge 0.197 [get_ports {rotated_update* rotated_drain* rotated_word* cross_word*}]

# Fetch
# echo_word[6] leaves interpolate's register at 1.031 ns and takes 0.159 ns.
set_input_delay {*}$lane_edge 0.872 [get_ports echo_*]

# BIST
# bist_read leaves the BIST controller's register at 1.006 ns and takes 0.132 ns.
set_input_delay {*}$lane_edge 0.874 [get_ports bist_*]

# Reset
# The synchronized reset leaves its gate at 0.538 ns and takes 0.160 ns.
set_input_delay {*}$lane_edge 0.378 [get_ports rst_n]

# Drain and credit
# drain_q[8] must settle at the drain's register by 7.283 ns, and the port buffer and its wire take 0.218 ns here.
set_output_delay {*}$lane_edge 0.239 [get_ports {drain_i* drain_q* credit}]
# drain_push must settle at the drain by 6.637 ns, and the port takes 0.274 ns.
set_output_delay {*}$lane_edge 0.829 [get_ports drain_push]

# BIST compare
# accumulator_q[30] must settle at the compare by 5.644 ns, and the port takes 0.284 ns.
set_output_delay {*}$lane_edge 1.812 [get_ports accumulator_*]

# Scan, with the lane's corridor and chain budgets
set_input_delay {*}$lane_edge 4.5 [get_ports {scan_en scan_mode}]
set_input_delay {*}$lane_edge 4.0 [get_ports scan_in*]
set_output_delay {*}$lane_edge 5.0 [get_ports scan_out*]
