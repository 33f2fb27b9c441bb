P2: both levels placed at 941 ps
================================

Both levels were synthesized at ``N_TAPS`` = 9 and placed (commit d6c2957),
with scan flops swapped in, clock gates kept, 5% OCV and 30 ps of setup
uncertainty, timed at SS with ideal clocks.

=====  ======  =====  ============  ===========  ====
level  WNS     TNS    worst slack   utilization  SLVT
=====  ======  =====  ============  ===========  ====
tile   0       0      +26.6 ps      60%          23.0%
top    0       0      +17.0 ps      70%          5.7%
=====  ======  =====  ============  ===========  ====

The placement target was a WNS no worse than -47 ps (5% of the period) at
both levels, so it is met with margin. The DFE loop (``u_dfe_loop.last_level``)
had +272 ps in the tile, far from critical.

Before ``repair_timing -setup`` was added to the top's placement step, the top
was at -167 ps on ``u_coef_link.coef_ffe`` to ``u_tile7``: the coefficient
broadcast crosses the die from the west end of the south strip to the far
tile. Repair buffered it and took the top to +16 ps at N_TAPS = 7. Placement then added
11,829 buffers at the top (10,694 in timing-driven global placement), mostly
on the buses that cross the die, so the top's placed count (21,706) is well
over its synthesized 9,597.
