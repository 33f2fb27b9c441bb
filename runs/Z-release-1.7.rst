Release 1.7: the low-power layout as a drop-in for release 1.5
==============================================================

Release 1.6 delivered the low-power layout (levels ``rxdsp_tile_lp`` and
``rxdsp_lp``) with both levels signed off and both power goals met, but its
top was not a drop-in for release 1.5: the mean clock arrival at its port
registers moved -19.25 ps (``clk``, SS), -3.30 ps (``clk``, FF), +16.60 ps
(``hclk``, SS) and +9.05 ps (``hclk``, FF) from the arrivals that the
integration notes publish, against 5 ps allowed. Release 1.7 lays the lp top
out again with a tree stage that aims the arrivals at 1.5's and a trim stage
that corrects them on the routed database. The lp tile, its views and its
stream are 1.6's byte for byte (rebuilt three times in this work with the
same hashes of ``final.gds``, ``final.def``, the LEF and the three Liberty
views). This record gives the cause, each attempt with its outcome, and the
runs that signed the result off.

Cause (C1)
----------

``scripts/clock_paths.tcl`` follows each clock from its port to every
register of the top's own, stage by stage, and writes the arrival at each
cell's input and output and at the next pin, with the routed length of each
net; ``scripts/clock_paths.py`` splits the mean arrival into cell delay
(output less input) and wire delay (next pin less output), by part of the
tree and by level. C1 ran it on release 1.5's top (``rxdsp_eco1``, the layout
of run U12) and 1.6's (run U19), each on its own sign-off run's extracted
wires, before any layout of this work (``runs/excerpts/C1-clock-paths.txt``).

=======  ======  ========  ========  =======  ========  ========  =======  =========
clock    top     SS mean   SS cell   SS wire  FF mean   FF cell   FF wire  FF/SS cell
=======  ======  ========  ========  =======  ========  ========  =======  =========
clk      1.5     409.60    336.34    73.25    251.73    183.40    68.33    0.545
clk      1.6     390.37    311.73    78.65    248.40    174.23    74.18    0.559
hclk     1.5     188.38    161.19    27.19    114.97    89.89     25.07    0.558
hclk     1.6     205.03    176.05    28.98    124.04    100.68    23.35    0.572
=======  ======  ========  ========  =======  ========  ========  =======  =========

``clk`` of 1.5, level by level: the port, ``clk_root`` (BUFx24 LVT, 27.75 ps
at SS, 15.90 at FF) on a 5.6 um net, a balance buffer ahead of the register
tree (BUFx16f LVT, 19.53 / 11.77 ps), then the register tree's root (BUFx6f
LVT, 22.99 / 11.19 ps, driving 127 um with 22.7 ps of wire) and 12 more
levels, mostly BUFx6f and BUFx12f LVT. ``clk`` of 1.6: ``clk_root`` (32.58 /
17.63 ps) drives a 292 um net that it shares with the trunk to the tiles
(10.35 ps of wire to the register tree), and the register tree's root
(BUFx12f LVT, 28.13 / 15.26 ps, 132 um, 22.2 ps of wire) hangs on it
directly: there is no balance buffer. The tree stage's balance had found the
tiles' registers 16.0 ps ahead of the top's at SS and no single buffer ahead
of either side that narrowed the gap, so it added none; in 1.2 it added one
ahead of the trunk and one ahead of the register tree.

The cause, for ``clk``: the register side lost the balance buffer (-19.5 ps
of cell delay at SS, -11.8 ps at FF) and gained the root's long shared net
(+9.6 ps of wire at both corners, and +4.8 / +1.7 ps at the root, which
drives it), while the register tree's own cells came out 8.9 ps faster at SS
and 0.7 ps slower at FF (their FF to SS ratio 0.559 against 0.538, on
lighter loads). For ``hclk``: 1.6's tree took a BUFx4 at its second level
(34.19 / 20.92 ps) and one more level for half the registers, +14.9 ps of
cells at SS and +10.8 ps at FF. The measured ratio of FF to SS cell delay is
0.545 and 0.558 for 1.5's two trees and 0.559 and 0.572 for 1.6's; the plan's
reading at 0.55 (35 ps less cell and 16 ps more wire) was not what the paths
hold. The tree stage of 1.6 read ``clk`` 11.4 ps later at SS and 6.6 ps at FF
than the routed layout (cell -9.9 / -5.2 ps, wire -1.5 / -1.4 ps): the
estimate's error is of a cell delay's shape, which a trim by cells can take
out.

Attempts
--------

Each attempt ran the whole top from the lp tile of 1.6 through the trim (or
the ECO's count) in a build folder of its own at 6 threads, on the working
tree between commits e24a6c3 and fd8d1db; the figures are the arrival at the
top's registers against 1.5's (SS / FF, ps).

====  ===================================================  ===================================================
run   change                                               outcome
====  ===================================================  ===================================================
A1    tree stage splits ``clk``'s root into a trunk head   estimate ``clk`` -0.9 / +3.8, ``hclk`` +20.5 /
      and a register head, picks the register head, a      +11.1 (one branch slowed to BUFx2). The ECO's two
      root chain and the trunk head by the larger error    slew misses (after Vt recovery) made its whole
      of the two corners, the trunk head by the gap at SS  electrical repair buffer 5,004 nets into the tiles;
      (as the released balance); ``hclk``'s first levels   its count then found 224 setup misses (-166 ps on
      sized likewise                                       ``scan_out[3]``): stopped
A2    slew guard on the power recoveries (256 ps)          one slew miss left (``u_tile5/wr_data[97]``, 348.9
                                                           ps at the route): the ECO added 5,114 cells, and its
                                                           count found 221 setup misses (-192.6 ps): stopped
A3    the ECO sizes up the drivers of its few electrical   passed the ECO; routed ``clk`` -3.0 / +4.4, ``hclk``
      misses; ``hclk`` sizes from BUFx4 in LVT and SLVT;   -8.0 / -2.8; after the trim ``clk`` -4.3 / +4.2,
      trim stage                                           ``hclk`` -0.5 / +0.5; delivered -4.25 / +4.20 and
                                                           +2.2 / +0.55: inside 5 ps by 0.75 ps, the trim held
                                                           to 4.0 ps at best by the error's shape
A4    the search weighs what a Vt trim cannot take out     tree stage ``clk`` +5.0 / +4.3; routed -2.6 / +1.1;
      (ratio measured on the register head: 0.311), and    trimmed -1.1 / +1.7; but the tiles' registers came
      the register tree's first cell joins it              out 0.4 ps after the top's at SS and 3.4 ps at FF,
                                                           17.8 and 10.3 ps later against them than in 1.6
A5    the trunk head keeps the tiles' registers where the  tree stage ``clk`` +5.1 / +4.4 (tiles -9.3 / +6.7
      tree builder put them against the top's, at both     on estimates); routed ``clk`` -1.9 / +2.0, ``hclk``
      corners                                              -6.8 / -1.9; trimmed ``hclk`` +0.0 / +0.2, ``clk``
                                                           kept; delivered ``clk`` -1.85 / +2.05, ``hclk``
                                                           +0.00 / -0.40; tiles' registers -18.8 / -3.9 against
                                                           the top's (1.6: -17.4 / -6.9)
====  ===================================================  ===================================================

A5 is the release's layout: commit fd8d1db holds its flow, and the main
build rebuilt it to the same arrivals, slacks and counts. The aim and the trim
are the two readable stages that the plan asked for, with their targets read
from one table (``constraints/clock_arrivals.txt``), which ``make
compare-arrival`` also reads.

The tree stage and the trim
---------------------------

The tree stage builds the register trees and the trunk as before, then
(``flow/top/aim.tcl``) puts a trunk head and a register head side by side at
the root, so that the root drives a 5 um net and the register tree no longer
sits behind the trunk's long one. It measures the trim's lever: a Vt swap of
the register head moves the mean at FF by 0.311 of what it moves it at SS
(0.299 for ``hclk``'s first cell), lower than the kit's tables give for the
swapped cell alone (0.41 to 0.47), since the next stage's input slew moves too.
An error e_SS, e_FF can then be trimmed to ``|e_FF - 0.311 e_SS| / 1.311`` and no
further, so the search over the register head and the register tree's first
cell (sizes BUFx2 to BUFx24, LVT and RVT), and a root chain, weighs that
part with a quarter of the larger error. The trunk head then keeps the tiles'
registers where the tree builder put them against the top's. ``hclk``'s
first three levels are sized from BUFx4 in LVT and SLVT the same way.

The trim (``flow/top/trim.tcl``) reads the database of the last route with
the wires as sign-off extracts them, at SS and FF, and times every Vt
combination (RVT, LVT, SLVT, same footprint) of ``clk``'s root cells, then,
where more than 1 ps is left, with the register head and two levels below,
and of ``hclk``'s first two levels. It keeps the least larger error (to 0.5
ps, then the fewest cells changed) that leaves every corner's worst setup and
hold at 4 ps or more, or no lower where it was lower. In A5 it left ``clk`` as
routed (no combination gained 0.5 ps) and moved two of ``hclk``'s three head
cells.

Arrivals at each step (``make clock-paths``, ``runs/excerpts/A5-clock-paths.txt``;
the mean over the top's 3,722 ``clk`` and 564 ``hclk`` registers, ps):

=======================================  ===============  ===============  ===============  ===============
step                                     ``clk`` SS       ``clk`` FF       ``hclk`` SS      ``hclk`` FF
=======================================  ===============  ===============  ===============  ===============
release 1.5 (published)                  409.6            251.7            188.4            115.0
release 1.6                              390.4 (-19.2)    248.4 (-3.3)     205.0 (+16.6)    124.0 (+9.0)
1.7, tree stage (estimated wires)        414.6 (+5.0)     256.0 (+4.3)     192.2 (+3.8)     119.4 (+4.4)
1.7, routed, before the trim             407.7 (-1.9)     253.7 (+2.0)     181.6 (-6.8)     113.1 (-1.9)
1.7, after the trim (final layout)       407.7 (-1.9)     253.7 (+2.0)     188.4 (+0.0)     115.2 (+0.2)
1.7, delivered (reference register)      407.75 (-1.85)   253.75 (+2.05)   188.40 (+0.00)   114.60 (-0.40)
=======================================  ===============  ===============  ===============  ===============

The delivered figure is the arrival, midway between early and late, at the
register that the delivered constraints count from (the one nearest the mean
at every corner), as ``make compare-arrival`` reads it; at TT it is 309.2 ps
for ``clk`` (1.5: 308.4) and 141.3 ps for ``hclk`` (141.3).

Skew
----

Every port register stays within 5% of its clock's period of that clock's
mean (``make layout-reports``, clock groups, sign-off's extraction): the 476
``clk`` port registers lie -4.5 to +3.7 ps from the mean at SS and -4.6 to
+9.0 ps at FF (47 ps allowed; 1.6: -9.8 to +4.1 ps at SS), and all 564
``hclk`` registers -6.5 to +7.4 ps at SS and -4.8 to +6.1 ps at FF (200 ps
allowed, 5% of 4 ns). Sign-off's ``clocks`` check judges the same bound in
U20.

Boundary (K1)
-------------

Before routing, ``make preroute-check`` (E1) ran flat timing and the tile
budgets on the tree stage's netlist, with the wires estimated from
placement, against the final lp tile: flat setup +3.6 ps at SS (the tile's
own worst path; the worst path across a tile boundary +25.4 ps), hold +2.4 ps
at FF, the tile's minimum input budgets guaranteed with 8.23 ps
(functional) and 4.24 ps (``scan_in``) to spare, no negative flat slack on a
pin over its maximum budget (``runs/excerpts/E1-preroute-check.txt``). After
routing, F15 on the final layouts (``runs/excerpts/F15-flat-budget.txt``):

=================================  =======================  =======================
figure                             1.6 (F14)                1.7 (F15)
=================================  =======================  =======================
flat setup at SS, hold at FF       +3.6 / +5.0 ps           +3.6 / +5.0 ps
flat, shift mode                   --                       +677.4 / +5.0 ps
DFE loop, each tile, SS            +410.7 ps                +410.7 ps
least guarantee: functional        +38.6 ps (20 in use)     +32.31 ps (20 in use)
least guarantee: ``scan_in``       +8.5 ps (-11 in use)     +5.72 ps (-11 in use)
pins over the maximum budget       1,043                    1,015
pins with negative flat slack      0                        0
=================================  =======================  =======================

The tiles' registers less the top's mean arrival (clock groups, sign-off's
extraction): -28.7 to -6.8 ps at SS and -11.9 to +5.5 ps at FF, against
-25.5 to -8.0 and -14.1 to +1.3 ps in 1.6; by the trim's own reading of the
means, -18.8 ps at SS and -3.9 ps at FF (1.6, at its ECO: -17.4 and -6.9
ps). The tiles moved with the top's registers at SS within 1.4 ps and by
3.0 ps at FF. A4, whose trunk head aimed at the released balance's gap of 0
at SS, would have moved them 17.8 and 10.3 ps.

Worst slack by path class (``scripts/slack_classes.tcl``, the top with the
tiles' views, sign-off's extraction; ``runs/excerpts/A5-slack-classes.txt``),
1.6's final layout, 1.7 before the trim and after it, ps:

==============  ============================  ============================
class           setup at SS: 1.6, 1.7, trim   hold at FF: 1.6, 1.7, trim
==============  ============================  ============================
port to top     38.96, 19.53, 19.53           10.96, 12.86, 10.78
top to port     69.24, 61.66, 61.66           30.16, 30.05, 30.05
top to top      4.76, 4.76, 4.76              5.02, 7.43, 7.43
top to tile     5.05, 3.97, 3.97              40.70, 35.06, 35.06
tile to top     234.80, 72.52, 72.52          5.10, 5.00, 5.00
port to tile    163.39, 162.59, 162.59        32.30, 29.36, 29.36
tile to port    191.47, 192.65, 192.65        59.62, 62.32, 62.32
==============  ============================  ============================

The shift spent 1.1 ps of setup on the top-to-tile paths at SS and 5.6 ps of
hold on them at FF (which the top's hold repair keeps above its floor), and
gave the top's own paths 2.4 ps of hold at FF. The port-to-top setup fell by
19.4 ps at SS on ``adc_data[97]``, whose capture register and input path
came out of the power recovery in RVT (SDFHx1 RVT against LVT, 198 ps of
path against 170 ps); the tile-to-top setup fell by 162 ps on the read-back
path from ``u_tile3``, likewise by recovery. Neither is the clock's, and
both keep 19.5 and 72.5 ps. The trim (two of ``hclk``'s head cells) spent
2.1 ps of hold at FF on the ``ahb_*`` inputs (10.78 ps left) and 3.9 ps at
SS; it moved no ``clk`` cell.

Hold buffers and placed cells
-----------------------------

Hold buffers by the class of the worst hold path through each (``make
layout-reports``, at FF):

====================  ==========  ==========
class                 1.6         1.7
====================  ==========  ==========
tile, in all          663         663
top: ports            896         988
top: tile to top      230         192
top: scan shift       57          56
top, in all           1,183       1,236
receiver              6,487       6,540
====================  ==========  ==========

The top pads 38 fewer paths from the tiles, whose registers sit at about
the same place against the top's as in 1.6 but 3 ps later at FF, and 92 more
port paths, where the port registers moved with the arrival and the output
ports keep their 30 ps floor at FF. Placed cells: 21,506 at the top and
24,538 in each tile, 217,810 in all (218,434 allowed; 1.6: 217,788).

Sign-off (T19, U20)
-------------------

T19 and U20 are the lp levels' whole runs on the main build, with the files
of commit 8a15d73 (``runs/excerpts/T19-rxdsp_tile_lp-signoff.txt``,
``U20-rxdsp_lp-signoff.txt``). T19: SIGNOFF PASS, 29 passed, with T18's
figures to the last digit (setup +3.567 ps at SS, hold +10.215 ps at FF,
20.51 mW, 10.508 mW of standard cells), as the tile is the same. U20: SIGNOFF
PASS, 31 passed (``rebuilt`` on the 1.7 views, ``levels`` through T19,
``goals`` and ``record`` among them):

====================================  ==================  ==================
figure                                1.6 (U19)           1.7 (U20)
====================================  ==================  ==================
setup at SS, hold at FF               +4.8, +5.0 ps       +4.3, +5.0 ps
setup and hold, shift mode            --                  +677.4, +5.0 ps
mean arrival ``clk`` SS / TT / FF     390.3 / 299.7 /     407.8 / 309.2 /
                                      248.4 ps            253.8 ps
mean arrival ``hclk`` SS / TT / FF    205.0 / 153.7 /     188.4 / 141.5 /
                                      124.0 ps            115.2 ps
port skew ``clk`` (47 ps allowed)     9.8 ps              9.0 ps (FF)
port skew ``hclk`` (200 ps allowed)   --                  7.0 ps (SS)
clock slew at the registers, TT       --                  27.1 ps (60 allowed)
worst slew, SS                        0.307 ns            0.310 ns
power at TT                           177.311 mW          177.229 mW
receiver standard-cell power          97.295 mW           97.213 mW (97.86)
placed cells, receiver                217,788             217,810 (218,434)
top's own cells by class (mW)         13.231              13.149
static IR drop                        1.86%               1.86%
SLVT share                            0.6%                0.7%
DRC                                   pass, 292 windows   pass, 292 windows
====================================  ==================  ==================

The top's own power by class (``make power-classes``,
``runs/excerpts/U20-power-classes-rxdsp_lp.txt``): clock 589 cells and
1.936 mW, registers 3.069 mW, hold 1,236 cells and 0.457 mW, repair 9,982
cells and 6.620 mW, logic 1.068 mW. The split root added two cells to the
clock network and 0.001 mW; the receiver's figure fell 0.08 mW with the
repair class. The ``record`` check compares U20's main figures with
``runs/signoff.csv``, which holds U19's: they agree within its 2%.

The drop-in comparison (K3)
---------------------------

``make compare-abstract`` compares the delivered LEF with release 1.5's
(outline, pins, their shapes and layers): 647 of 647 pins equal, PASS. ``make
compare-arrival`` reads the arrivals of the delivered constraints' reference
registers at SS and FF against ``constraints/clock_arrivals.txt``:

======  ======  =========  =======  ==========
clock   corner  published  1.7      difference
======  ======  =========  =======  ==========
clk     SS      409.6      407.75   -1.85
clk     FF      251.7      253.75   +2.05
hclk    SS      188.4      188.40   +0.00
hclk    FF      115.0      114.60   -0.40
======  ======  =========  =======  ==========

``make compare-dropin-case`` fails the abstract comparison on a LEF with
``adc_data[0]`` moved 0.1 um and the arrival comparison on logs with ``clk``
6 ps late at SS, as it must. ``make signoff-verdict-case`` runs the verdict
of ``make signoff`` on made-up step results: with a listed
``compare-arrival`` that fails it ends OPEN, exits 0 without ``--release``
and 1 with it; a listed ``compare-abstract``, a row under a step that passes
and an unlisted failure each end FAIL. No project row stands in release 1.7,
so ``signoff/pending`` is absent and the release run below shows the PASS
path; the case shows the OPEN path.

Release runs (R21, R25, R26) and rebuilds (R22 to R24)
------------------------------------------------------

R21 ran ``make signoff GRADE=lp SIGNOFF_FLAGS=--release`` on a clean clone of
commit 24069d4 with empty HOME and build folders (``/var/cache`` scripts
outside the repository set the environment; 6 threads, sign-off at 8 jobs).
It rebuilt both levels and a delivery equal to ``views_lp/MANIFEST`` in
760 s, then stopped: the target's first new line held its message inside a
make conditional, whose comma cut the recipe and left the shell an
unterminated quote. Commit 419a1c7 made it a shell test, and the recipe's
verdict path was then run with its builds, sign-off runs and steps replaced
by ``echo`` (once with every step passing: PASS, exit 0; with
``compare-arrival`` failing and unlisted: FAIL, exit 1; listed in a pending
file: OPEN, exit 1 with ``--release`` and 0 without).

R25 ran the same on commit 419a1c7, in 3,265 s. Both levels passed
``signoff run --release`` (28 and 30 checks; ``lock`` is not applicable
without the locked set beside the clone), the delivery equalled
``views_lp/MANIFEST``, and every project step passed but
``compare-dropin-case``: it added 6 ps to the layout's own ``clk`` arrival at
SS, which on 1.7's delivery (-1.85 ps) left it at +4.15 ps, inside the window,
so the comparison passed the case and the case failed. The verdict line read
``make signoff_lp: FAIL: failed: compare-dropin-case`` (exit 2). Commit 95a61a2
sets the case's arrival to 6 ps after the published one. R26 is the release
run on that commit.

R26 ran the same on commit 95a61a2 in 3,062 s and exited 0
(``runs/excerpts/R26-signoff-lp.txt``): the delivery equalled
``views_lp/MANIFEST``, ``compare-abstract`` passed ahead of sign-off, both
levels passed ``signoff run --release`` (28 and 30 checks, with U20's and
T19's figures), and every project step passed, ``compare-arrival`` with the
figures above and both failing cases as they must; the verdict line reads
``make signoff_lp: PASS: every step passed``.

R22 to R24 rebuilt the released grades and the compact derivative from clean
clones of commit 0da5283, whose flow files equal the release commit's, with
empty build folders and 6 threads (flow and delivery, no sign-off): R22
(``make handoff handoff-eco``) reproduced ``views/MANIFEST`` and
``views_eco1/MANIFEST`` byte for byte in 628 s, R23 (the same with
``GRADE=1125``) ``views_1125/MANIFEST`` and ``views_1125_eco1/MANIFEST`` in
722 s, and R24 (``make handoff GRADE=compact``) ``views_compact/MANIFEST`` in
524 s. The lp tile rebuilt to 1.6's hashes of ``final.gds`` (fa9aaed1),
``final.def`` (d868fe1f), the LEF and the three Liberty views in the main
build, in the attempts' folder and in R26; in R21 and R25 its stream, netlist and
wires are in the delivery, which matched ``views_lp/MANIFEST``.

Coverage draws (D3)
-------------------

D3 ran ``make drc-draws`` two at a time at 3 threads from the start of the
work on the 1.5 and 1.4 top streams (seeds 2 to 6 of ``rxdsp_eco1`` and
``rxdsp_1125_eco1``, 3 to 7 of ``rxdsp_compact``), each in its own folder,
and, once the 1.7 top was final, the 1.7 top stream at 3 threads beside
them (U20's whole run counted as seed 0). Tables in
``runs/excerpts/D3-coverage-*.txt`` (``make drc-coverage``):

=====================  =================  ======================  ==================
stream                 draws (new here)   windows checked         judged markers
=====================  =================  ======================  ==================
``rxdsp_eco1``         7  (4 of 5)         755 of 1,458 (51.8%)    none
``rxdsp_1125_eco1``    7  (4 of 5)         768 of 1,458 (52.7%)    none
``rxdsp_compact``      7  (4 of 5)         632 of 1,250 (50.6%)    none
``rxdsp_lp`` (1.7)     5  (5 of 8)         662 of 1,458 (45.4%)    none
=====================  =================  ======================  ==================

Not drawn: ``rxdsp_eco1`` seed 6, ``rxdsp_1125_eco1`` seed 6, ``rxdsp_compact``
seed 7 and the 1.7 top's seeds 4, 6 and 7, since a top draw takes 45 to 52
minutes at 3 threads and the release runs took the other cores; those still
running when the work landed are not counted. The lp tile's stream is 1.6's, and its D2 draws (98
of 143 windows in 20) stand.

Open
----

* The ``clk`` arrival keeps 3.15 ps of the window at SS and 2.95 ps at FF,
  and the trim could not better it: a Vt trim moves FF by 0.31 of SS, so an
  error alike at both corners stays with the tree stage.
* The margins are 1.6's: setup +3.6 ps in the tile and in flat timing, +4.3 ps
  at the top, and a worst slew of 0.310 ns against 0.32 ns.
* The trim's setup of the tiles' clock pins repeats ten lines of the released
  ECO (``flow/top/eco.tcl``), which was left unchanged so that the released
  grades rebuild as they are (``duplicates`` lists the pair), as is the Vt
  recovery pair from 1.6.
* ``runs/signoff.csv`` keeps U19's figures for ``rxdsp_lp``; U20 and R26 ran
  without ``--record`` and agree with them within the ``record`` check's 2%.
* The coverage draws listed above as not drawn.
