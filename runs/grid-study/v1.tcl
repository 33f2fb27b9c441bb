# I1 variant 1: the 1.125 GHz grade's grid (M8 2 um, M9 4 um at 21.6 um), M7 with VDD on the tiles' centre lines
source flow/top/settings.tcl
set m7_pitch 5.004
set m7_offset 2.404
set m8_width 2.0
set m9_width 4.0
set m9_pitch 21.6
set m9_offset 4.0
