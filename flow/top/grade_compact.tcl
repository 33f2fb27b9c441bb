# rxdsp_compact layout settings, beside those of rxdsp

# Power grid
# The compact tiles step by 120.096 um, so M7 repeats 24 times in that step (5.004 um), with a VDD
# strap over each tile's centre line as on the released top.
set m7_pitch 5.004
set m7_offset 2.404
set m8_width 2.0
set m9_width 4.0
