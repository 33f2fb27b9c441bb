# I1 variant 2: variant 1 with the M7 VDD and VSS straps 0.4 um either side of the centre lines
source runs/grid-study/v1.tcl
set m7_offset 2.804
