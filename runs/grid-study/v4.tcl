# I1 variant 4, the one kept: M7 astride the centre lines, M9 at 20.016 um with a pair astride each
source runs/grid-study/v1.tcl
set m7_offset 2.804
set m9_pitch 20.016
set m9_offset 5.708
