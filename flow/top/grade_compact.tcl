# rxdsp_compact layout settings, beside those of rxdsp

# Released pin places, those of release 1.4
set pin_table constraints/pins_compact.txt

# Power grid
# Pitches divide the 120.096 um tile step, so straps sit astride each tile's centre where
# sign-off loads it.
set m7_pitch 5.004
set m7_offset 2.804
set m8_width 2.0
set m9_width 4.0
set m9_pitch 20.016
set m9_offset 5.708

# ECO hold guard
set hold_guard measured
set hold_guard_setup 10
