# Accumulate slice power grid, the lane's
source flow/sif_lane/pdn.tcl
