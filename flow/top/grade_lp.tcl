# rxdsp_lp layout settings, beside those of rxdsp

# Clock tree
# The register tree keeps the released cells. Built of the lp tile's own cells (BUFx12f above,
# BUFx6f at the leaves), the top's registers tracked the tiles' within 2.1 ps at FF against 18.2,
# but their mean arrival at FF moved 8.1 ps late, past the 5 ps that a chip planned for release 1.5
# allows (run L7).

# Vt recovery after hold repair, above the setup margin that the later repairs keep
set vt_recovery_margin 25

# ECO
# The delay cells of the ECO's hold passes are guarded by their measured cost where they are
# legalized, and every endpoint behind one keeps 10 ps of setup slack (flow/eco.tcl).
set hold_guard measured
set hold_guard_setup 10

# Electrical repair
# Repair buffers were 57.5% of the released top's own power (run B2), most of them on the long
# nets between the ports, the channels and the tiles. The released margins buffer each net to
# 55% of its slew limit; the low-power top repairs to 80%.
set slew_margin 20

# ECO power recovery: repair buffers step down in size, and cells to a slower Vt, down to 25 ps of
# setup on sign-off's extraction (flow/top/eco.tcl). Cells that only change Vt keep their wires.
# At 15 ps, 12,179 nets were routed again and two paths came out 0.9 ps short of setup at SS
# (run L10).
set eco_power_margin 25
set vt_swaps_keep_wires 1
