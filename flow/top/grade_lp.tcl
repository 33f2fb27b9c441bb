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

# Clock arrival aim (release 1.7)
# The top's trees are aimed at the mean arrivals that a chip planned with release 1.5 balanced
# to (constraints/clock_arrivals.txt). The tree stage splits clk's root and picks the register
# head, the register tree's first cell and the trunk head by estimated arrival at SS and FF
# (flow/top/aim.tcl); the trim stage corrects the routed arrival by Vt on the same footprint
# (flow/top/trim.tcl). The search weighs most the part of the error that the trim cannot take out
# (aim_objective residual): aimed at the larger error alone, the routed clk arrival came out 3.0 ps
# early at SS and 4.4 ps late at FF, and the trim could bring it to 4.3 ps at best (run A3); with
# the residual, 1.9 ps and 2.0 ps (run A5).
set clock_aim_table constraints/clock_arrivals.txt
set aim_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set aim_vts {L R}
set aim_tolerance 1.0
set aim_objective residual
set aim_error_weight 0.25
set aim_root_cells 2
set aim_hclk_levels 3
set aim_hclk_sizes {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set aim_hclk_vts {L SL}
# Trim: every Vt combination of clk's root cells, then with the register head and two levels
# below it, and of hclk's first two levels; a combination may not take a corner's worst setup or
# hold slack below 4 ps (or further below, where it already is)
set trim_vts {R L SL}
set trim_tolerance 1.0
set trim_slack_floor 4
set trim_register_levels 2
set trim_hclk_levels 2

# Netlist and estimated wires after the tree stage's repairs, for make preroute-check
set preroute_check 1

# Slew guard of the power recoveries (flow/common/vt_recovery.tcl): 80% of sign-off's 320 ps.
# The ECO mends its own few electrical misses by sizing their drivers up (flow/eco.tcl): its whole
# repair buffered some 5,000 nets into the tiles for two slew misses (runs A1, A2).
set vt_recovery_max_slew 256
set eco_electrical_by_size 1
