# rxdsp_tile_1125 layout settings, beside those of rxdsp_tile

# Floorplan
# The grade keeps the released outline (120.096 x 100.44 um), so its core is given in sites and
# rows instead of being sized from its own netlist at the starting utilization.
set core_sites 2184
set core_rows 364
