# rxdsp_1125 layout settings, beside those of rxdsp

# ECO
# The delivered views read the hold of the output ports up to 26.4 ps below the top's own timing
# at FF: a consumer has no common-path credit with the register that the budgets count from, and
# derates the views' clock-to-output arcs again. The ECO's hold pass at FF therefore pads output
# ports below 30 ps (fec_data read -0.9 ps in the consumer check with the floor of 5 ps).
set output_hold_floor 30

# The pass at FF alone catches paths that the first pass left at its floor of 5 ps against a
# reference register of both corners, which can read a few tenths of a ps lower here (run U10 was
# 0.16 ps short of hold). Repairing up to 5 ps again only stacks a second delay cell on paths at
# 4.9 ps, so this pass repairs below 2 ps.
set fast_hold_floor 2

# Both passes pad endpoints under their floor with a delay cell of about 56 ps at SS, which broke
# setup at SS on 19 adc_data inputs (-8.6 ps) that stood at 4.9 ps of hold. An endpoint with less
# than 70 ps of setup slack now keeps its hold slack from 3 ps up, above the pass at FF alone, and
# below that takes a faster buffer (27 ps at SS).
set hold_setup_room 70
set hold_keep 3

# Power grid
# Each tile draws about 22.1 mW at 888 ps, and the drop at a tile's load point was 2.07% on the
# 1.0625 GHz grid and feed. About 60% of it lies between the bumps and the M8 and M9 straps, which
# carry no signals, so they are widened (M8 to its widest, 2 um); the bumps stand in columns over
# the tiles' centre lines (scripts/bump_sources.py --pattern columns).
set m8_width 2.0
set m9_width 4.0

# At 888 ps the adc_data inputs are the top's tightest paths at SS (+4.3 ps, and -0.4 ps in the
# delivery's consumer check), while the same paths keep 23 to 27 ps of hold at FF. The ECO swaps
# their hold padding to SLVT until they have 20 ps of setup (flow/top/eco.tcl).
set port_setup_room 20
