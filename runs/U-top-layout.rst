U1 to U6: the top from placement to sign-off
============================================

U1, the first global route of the top, overflowed by about 55,000 tracks. The
picture and the congestion map showed the overflow in the column channels
between tiles and at the mouths of the row channel, where the placer had put
buffers for the buses that cross the die. Three changes went into the next
run: the column channels got no rows except a 4.32 um window for the clock
trunk's buffers, the row channel was held to 15% density in global placement,
and each of the 1,284 south-edge inputs of the north tiles got a buffer of its
own, so that its wire climbs straight over the south tile on M7. Global
routing then ended without overflow, and detailed routing with no violation.

U2, the first whole sign-off, failed ``drc`` with 40,653 markers of rule
V6.S.1-2-3 (45 nm between V6 cuts) in the grid's stacked vias between the M6
rails and M7. The connection now uses a cut pitch of 0.08 um. U3 then failed
``ir``: 3.1% on VDD, with each tile loaded as one point on its M6 strap. The
M7 straps were realigned to the tile's M6 pitch, with a VDD strap over each
tile's centre line, and M8 went to every 10.8 um, which took the drop to 1.97%
(an estimate, since it rests on 2 mW for each SRAM).

U4 is the whole sign-off of the routed top (commit 70c94ef's flow). 27 checks
passed, among them slack, clocks, electrical, routing, drc, lvs, ir, bench,
coverage and mutants. Three failed:

* ``levels``: the tile's own passing run was not under ``build/signoff``.
  The tile's run T2 is now there.
* ``record``: ``runs/signoff.csv`` had no row for the top.
* ``gatesim``: from one random start state the final netlist drove
  ``ahb_readyout`` low at 9.47 ns, in the fabric's internal reset with no
  transfer waiting. The slave's state machine had powered up in its "waiting
  through reset" state, which nothing cleared during the reset, so it would
  also have completed a transfer that was never made once the reset ended.
  That is a fault of the RTL.

U5 reran the whole sign-off with the tile's passing run T2 in place and
``--record``. ``levels`` passed, and only ``gatesim`` failed, on the same
power-up state (``runs/excerpts/U5-rxdsp-signoff.txt``). The slave now lets a
transfer wait through at most three cycles of internal reset, which covers the
release cycles even when the synchronizer resolves late. A transfer still
waiting after that was made while ``hresetn`` was low and gets ERROR with no
effect, and the same rule clears any power-up state within five cycles of
reset (commit 6f1368a). The bench checks both (commit ad61cc7). U6 is the
whole sign-off after that change.

=====================  ==============  ==============
figure                 U2              U4
=====================  ==============  ==============
setup slack, SS        +16.9 ps        +15.4 ps
hold slack, FF         +6.8 ps         +7.7 ps
clock latency, SS      393 ps          393 ps
clock skew             30 ps           30 ps
port register spread   17.4 ps         17.4 ps
IR drop (estimate)     passed at the   1.97%
                       default feed
DRC (judged rules)     40,653          0
verdict                FAIL            FAIL
=====================  ==============  ==============

The die is 537.84 x 268.92 um with 26,962 cells of the top's own and 70.4%
used, tiles included.

U6 is the whole sign-off after the fix (commit ad61cc7, with the tile's run
T3 beside it). ``gatesim`` passed from every start, and 28 checks passed. One
failed: ``electrical``, with two clock-gate ``SE`` pins at the end of the
``scan_en`` tree over the 0.32 ns slew limit at SS (0.383 and 0.352 ns) and
one at TT (0.339 ns). The change to the slave moved the top's placement, and
the tree's far ends in the read-back grew longer wires. A repair of electrical
limits at no margin on the global routes was tried, and it buffered 14,676
nets into or over the tiles and overflowed by 25,221 tracks, so it was not
kept. The miss is listed in ``signoff/pending``, and the next step is a
targeted repair of the ``scan_en`` tree's ends on the routed database.

=====================  ==============  ==============
figure                 U5              U6
=====================  ==============  ==============
setup slack, SS        +15.4 ps        +15.5 ps
hold slack, FF         +7.7 ps         +10.2 ps
clock skew             30 ps           57 ps
port register spread   17.4 ps         22.7 ps
IR drop (estimate)     1.97%           1.98%
top's own cells        26,962          28,024
failed checks          gatesim         electrical
=====================  ==============  ==============

Excerpts of both reports are in ``runs/excerpts/``.

Overflow by measure
-------------------

The first global route of each layout, all made with the placed tile's views
before the routed tile was ready:

=============================================  ===============================
layout                                         first global route overflow
=============================================  ===============================
no measures                                    54,870 tracks
column channels without rows, row channel 40%  10,191 tracks
row channel at 15%                             1,138 tracks
north tile feeds as well                       none past the free tracks
=============================================  ===============================

The final layout keeps all three measures. Before the M7 straps were aligned
with the tile's M6 pitch, a grid with M7 every 10.8 um and M8 every 21.6 um
read 4.1% at a tile's load point, most of it along the M6 strap to the
nearest M7 strap.
