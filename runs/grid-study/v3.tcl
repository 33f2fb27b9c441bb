# I1 variant 3: variant 1 with M7 at half the pitch
source runs/grid-study/v1.tcl
set m7_pitch 2.502
