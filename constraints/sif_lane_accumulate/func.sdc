# sif_lane_accumulate, functional mode, with the lane's period and scan controls
source [file dirname [info script]]/../sif_lane/func.sdc
