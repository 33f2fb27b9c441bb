S1: first synthesis and the FFE length
=======================================

The first synthesis of the tile was run at every FFE length the plan allows,
to set ``N_TAPS`` to the length whose tile cell count comes nearest the
estimate of 24,000 cells. Synthesis was at the slow corner with LVT, RVT and
SLVT cells and the 941 ps clock, on the RTL of commit 982b7c3.

======  ======  =========  ============  ===================
N_TAPS  cells   registers  area (um2)    slack by estimate
======  ======  =========  ============  ===================
5       18,970  4,598      5,913.6       2 ps
6       19,746  4,658      6,016.4       1 ps
7       21,243  4,718      6,176.8       6 ps
8       21,942  4,778      6,272.0       1 ps
9       22,608  4,838      6,381.4       1 ps
======  ======  =========  ============  ===================

No length reaches 24,000 cells, and 9 comes nearest, so ``N_TAPS`` is 9. Each
tap adds four 7 x 8 products to the FFE, about 350 cells, and a correlation
accumulator. The top's own logic came to 9,344 cells with the tiles as black
boxes, against the estimate of 12,500.

At ``N_TAPS`` = 9 on commit d6c2957 the tile synthesizes to 22,548 cells
(4,888 registers, 6,380.0 um2 with both SRAMs) and the top's own logic to
9,597 cells.
