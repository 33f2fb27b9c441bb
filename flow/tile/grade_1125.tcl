# rxdsp_tile_1125 layout settings, beside those of rxdsp_tile

# Floorplan
# The released outline (120.096 x 100.44 um) in sites and rows
set core_sites 2184
set core_rows 364
