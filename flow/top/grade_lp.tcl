# rxdsp_lp layout settings, beside those of rxdsp

# Clock tree
# The register tree keeps the released cells. Built of the lp tile's own cells (BUFx12f above,
# BUFx6f at the leaves), the top's registers tracked the tiles' within 2.1 ps at FF against 18.2,
# but their mean arrival at FF moved 8.1 ps late, past the 5 ps that a chip planned for release 1.5
# allows (run L8).

# Vt recovery after hold repair, above the setup margin that the later repairs keep
set vt_recovery_margin 25

# ECO
# The delay cells of the ECO's hold passes are guarded by their measured cost where they are
# legalized, and every endpoint behind one keeps 10 ps of setup slack (flow/eco.tcl).
set hold_guard measured
set hold_guard_setup 10

# Power recovery on the global routes: repair buffers step down in size, and cells move to a
# slower Vt, down to 25 ps of setup (flow/top/global_route.tcl). The ECO moves cells to a slower
# Vt again on the extracted wires, down to its own setup margin of 5 ps (10 ps in run L12), and
# keeps their wires. Repair buffers were 57.5% of the released top's own power (run B2), but
# electrical repair keeps the released margins: repaired to 80% of the slew limits instead of
# 55%, the top needed 5,500 more cells and 0.6 mW more power for setup (runs L13 and L14).
set route_power_margin 25
set eco_vt_recovery_margin 5
set vt_swaps_keep_wires 1

# The delivered views read the hold of the output ports below the top's own timing at FF (see the
# 1.125 GHz grade's settings), and the consumer check read fec_data at -2.6 ps with the floor of
# 5 ps (run L11). The ECO's hold pass at FF pads output ports below 30 ps.
set output_hold_floor 30
