# sif_lane_accumulate clock, uncertainty and derate, the lane's
source [file dirname [info script]]/../sif_lane/clocks.sdc
