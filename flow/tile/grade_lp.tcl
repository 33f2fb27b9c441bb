# rxdsp_tile_lp layout settings, beside those of rxdsp_tile

# Floorplan
# The released outline (120.096 x 100.44 um) in sites and rows
set core_sites 2184
set core_rows 364

# Placement
# A higher density than released, because at 0.68 the wires grew and setup repair added over
# twice as many SLVT cells.
set place_density 0.75

# Clock tree
# BUFx6f leaf drivers cut the tree's power by a quarter. They stay LVT like the upper levels and
# the top's register tree, so the tile's insertion tracks the top's over corners.
set clock_sink_buffer BUFx6f_ASAP7_75t_L
set clock_cluster_size 30

# Vt recovery after hold repair
set vt_recovery_margin 20

# ECO Vt recovery
set eco_vt_recovery_margin 5
set vt_swaps_keep_wires 1
