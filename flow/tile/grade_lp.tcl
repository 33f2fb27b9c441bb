# rxdsp_tile_lp layout settings, beside those of rxdsp_tile

# Floorplan
# The low-power layout keeps the released outline (120.096 x 100.44 um), given in sites and rows.
set core_sites 2184
set core_rows 364

# Placement
# Released at 0.68, the placer spread the logic over the whole core, and setup repair answered the
# longer wires with 3,835 SLVT cells. At 0.75 the same netlist needs 1,611, its wires and clock
# leaves are shorter, and the placed tile's power estimate falls by 0.5 mW (run L3).
set place_density 0.75

# Clock tree
# The clock tree was 19% of the released tile's standard-cell power, most of it in 275 BUFx12f
# leaf drivers. BUFx6f drivers cut the tree's power by a quarter (runs L1 and L4). With clusters
# of 30 sinks the tree needs 281 buffers and keeps the sink slew at 40 ps at SS, under the 50 ps
# limit, and the registers' mean arrival comes back to release 1.2's (205 ps at SS, 124 ps at FF;
# run L7). The leaves stay LVT, as the upper levels and the top's register tree are, so that the
# tile's insertion tracks the top's over corners.
set clock_sink_buffer BUFx6f_ASAP7_75t_L
set clock_cluster_size 30

# Vt recovery after hold repair
# Cells move from SLVT to LVT to RVT, and registers back to SDFHx1, where every path through them
# keeps 20 ps of setup at SS, and again on the global routes (flow/tile/hold.tcl and
# global_route.tcl). Cells on paths through the tile's pins keep their Vt and size.
set vt_recovery_margin 20

# ECO
# Vt recovery once more on sign-off's extraction, down to the ECO's own setup margin of 5 ps
# (flow/tile/eco.tcl; 10 ps in run L6). The swapped cells keep their wires.
set eco_vt_recovery_margin 5
set vt_swaps_keep_wires 1
