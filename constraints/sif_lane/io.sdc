# sif_lane ports
# The hand-off timing views are written without the driver, because
# write_timing_model would count it into every arc.
if {![info exists ::lane_view]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load -pin_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set lane_edge [at_mean_arrival clk]

proc lane_budget {way ports low high} {
    global lane_edge
    set_${way}_delay {*}$lane_edge -min $low $ports
    set_${way}_delay {*}$lane_edge -max $high $ports
}

set hop_inputs [get_ports {ech_i_* drn_i_* scan_in*}]
set hop_outputs [get_ports {ech_o_* drn_o_* scan_out*}]
set corridor_inputs [get_ports {rst_n lane_id* drn_hold bist_en bist_wr bist_rd bist_addr* bist_wdata bist_expect bist_clear scan_en scan_mode}]
set corridor_outputs [get_ports {ping_done bist_fail*}]

if {$scan_shift} {
    # Scan shift, every port at half the period
    lane_budget input [concat $hop_inputs $corridor_inputs] -0.4 20.0
    lane_budget output [concat $hop_outputs $corridor_outputs] 0.2 20.0
} else {
    # Chain hops to the neighbour lanes
    lane_budget input $hop_inputs -0.4 4.0
    lane_budget output $hop_outputs 0.2 5.0

    # South corridor to the top's strips
    lane_budget input $corridor_inputs -0.4 4.5
    lane_budget output $corridor_outputs 0.2 4.5
}
