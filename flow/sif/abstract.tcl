# Lane abstract for the top, from the lane's latest database
read_db $::env(INPUT)

# Metal1 to TopMetal1 are blocked over the whole lane. The TopMetal1 supply
# stripes stay pins, so that the top's straps can land on them.
write_abstract_lef -bloat_occupied_layers $::env(OUT)/sif_lane.lef
