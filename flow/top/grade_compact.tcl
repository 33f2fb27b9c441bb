# rxdsp_compact layout settings, beside those of rxdsp

# Power grid
# Sign-off loads each tile at its centre, and the drop there is set by the straps nearest that
# point (layout notes, The compact derivative). The tiles step by 120.096 um. M7 repeats 24 times
# in that step (5.004 um) with its VDD and VSS straps 0.4 um either side of each tile's centre
# line. M9 repeats 6 times in the step (20.016 um) with a VDD and VSS pair astride each centre
# line, so that every second pair, on which the bumps stand, includes the pairs over the tiles.
# M8 and M9 keep the 1.125 GHz grade's widths.
set m7_pitch 5.004
set m7_offset 2.804
set m8_width 2.0
set m9_width 4.0
set m9_pitch 20.016
set m9_offset 5.708

# ECO
# The ECO's delay cells are guarded by their measured cost where they are legalized, and every
# endpoint behind one keeps 10 ps of setup slack (flow/eco.tcl).
set hold_guard measured
set hold_guard_setup 10
