# sif ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load -pin_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

proc port_budget {edge way ports low high} {
    set_${way}_delay {*}$edge -min $low $ports
    set_${way}_delay {*}$edge -max $high $ports
}

set echo_inputs [get_ports {echo_tdata* echo_tvalid echo_tlast echo_tuser}]
set echo_outputs [get_ports echo_tready]
set image_inputs [get_ports img_tready]
set image_outputs [get_ports {img_tdata* img_tvalid img_tlast img_tuser}]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9]}]
set scan_controls [get_ports {scan_en scan_mode}]

# Configuration ring, and scan chain 8 through the ring's flops
set ring_inputs [get_ports {ring_din ring_en ring_upd scan_in[8]}]
set ring_outputs [get_ports {ring_dout scan_out[8]}]
port_budget $ring_edge input $ring_inputs 0.0 20.0
port_budget $ring_edge output $ring_outputs 0.0 20.0

if {$scan_shift} {
    # Scan shift, every port at half the period
    port_budget $core_edge input [concat $echo_inputs $image_inputs $scan_inputs $scan_controls] 0.0 20.0
    port_budget $core_edge output [concat $echo_outputs $image_outputs $scan_outputs] 0.0 20.0
} else {
    # Echo stream, west edge
    port_budget $core_edge input $echo_inputs 0.0 3.5
    port_budget $core_edge output $echo_outputs 0.0 3.5

    # Image stream, east edge
    port_budget $core_edge input $image_inputs 0.0 3.9
    port_budget $core_edge output $image_outputs 0.0 3.9

    # Scan chains on clk
    # The chains carry no data here, but their paths are still timed. The
    # lane abstract checks scan_in against clk inside its Liberty model, and
    # the kit's scan flops check SCD whatever SCE is, so case analysis on
    # scan_en removes neither. Chain inputs take the echo stream's budget and
    # chain outputs the image stream's, on either edge.
    port_budget $core_edge input $scan_inputs 0.0 3.5
    port_budget $core_edge output $scan_outputs 0.0 3.9

    # The scan controls are static outside test. They are timed only where
    # the flow leaves them free, with room for the corridor to lane 3.
    port_budget $core_edge input $scan_controls 0.0 1.0
}
