Woodruff-RXDSP release notes
============================

Each release is named by the commit that it was built and signed off from;
the repository holds no tags.

Release 1.7
-----------

Release 1.7 is commit 95a61a2: the low-power layout of release 1.6 with the
top's clock trees aimed at release 1.5's arrivals, so that it is a drop-in
for 1.5. Its top supersedes 1.6's in ``views_lp/`` and is delivered as
``build/handoff/rxdsp_lp-1.7/``; the lp tile, its views and stream are 1.6's
byte for byte, and 1.6 stays rebuildable from its release commit (5787190).
The RTL, bench, clocks, port budgets, outlines, pins, grid, bumps and scan
chains do not change, nor do the released grades' files.

Verdict
~~~~~~~

Release 1.7 is a drop-in for release 1.5: its abstract is 1.5's pin for pin
and the mean clock arrival at the registers that its constraints count from
lies within 5 ps of 1.5's published arrivals at SS and FF (``clk`` -1.85 and
+2.05 ps, ``hclk`` 0.00 and -0.40 ps). It is a replacement for 1.6, whose
chips balanced their clocks to 1.6's own arrivals (integration notes, section
Release 1.7). Both lp levels end in SIGNOFF PASS (T19, U20) with 1.6's power
goals met: the receiver's standard cells take 97.213 mW at TT (97.86 mW
allowed) with 217,810 placed cells (218,434 allowed). Release 1.6's levels
also passed sign-off, but its release missed the drop-in target, and the
failing comparison stood in no pending row; since 1.7 ``make signoff``
judges the project's own steps against ``signoff/pending``.

=====  ===========  ======================================  ============================================
run    level        kind                                    verdict
=====  ===========  ======================================  ============================================
C1     top          clock paths of the 1.5 and 1.6 tops     cause named before any layout (see below)
A1-A5  top lp       the aim's attempts                      A5 kept: ``clk`` -1.85 / +2.05 ps, ``hclk``
                                                            0.00 / -0.40 ps at SS / FF
E1     lp           ``make preroute-check``                 pass: flat and tile budgets before routing
F15    lp           flat timing, ``make tile-budget``       +3.6 / +5.0 ps, budgets kept
T19    tile lp      whole sign-off, recorded                PASS: 29 passed (T18's figures)
U20    top lp       whole sign-off, recorded                PASS: 31 passed, goals met, arrivals as
                                                            above
R21    lp           clean ``make signoff GRADE=lp``,        stopped after the delivery (760 s): the
                    ``--release``, commit 24069d4           recipe's abstract step held a comma in a
                                                            make conditional (fixed in 419a1c7)
R25    lp           the same on commit 419a1c7              PASS at both levels, every step but
                                                            ``compare-dropin-case`` passed: its clk
                                                            arrival 6 ps late stayed inside the window
                                                            (fixed in 95a61a2)
R26    lp           the same on the release commit          PASS at both levels (28 and 30), delivery
                                                            equal to ``views_lp/MANIFEST``, every step
                                                            passed, exit 0
R22    1.0625 GHz   clean rebuild, ``make handoff`` and     ``views/MANIFEST`` and ``views_eco1/MANIFEST``
                    ``make handoff-eco``                    reproduced byte for byte
R23    1.125 GHz    the same with ``GRADE=1125``            ``views_1125/MANIFEST`` and
                                                            ``views_1125_eco1/MANIFEST`` reproduced
R24    compact      clean rebuild and ``make handoff``      ``views_compact/MANIFEST`` reproduced byte
                                                            for byte
D3     1.5, 1.4,    further ``drc`` draws                   no judged marker: 1.5 tops 755 and 768
                                                            of 1,458, 1.4 top 632 of 1,250 (12
                                                            of 15 owed draws); 1.7 top 662 of
                                                            1,458 in 5 of 8
       1.7 tops
=====  ===========  ======================================  ============================================

R26 ran ``make signoff GRADE=lp SIGNOFF_FLAGS=--release`` on a clean clone of
commit 95a61a2 with empty HOME and build folders, in 3,062 s at 6 threads
(sign-off at 8 jobs). It rebuilt both levels from synthesis, the tile to
1.6's hashes, and a delivery equal to ``views_lp/MANIFEST`` byte for byte;
``compare-abstract`` passed (647 of 647 pins) ahead of sign-off. Both levels
passed ``signoff run --release`` (28 and 30 checks, ``rebuilt``, ``levels``,
``goals`` and ``record`` among them; ``lock`` is not applicable without the
locked set beside the clone). Flat timing, ``make tile-budget`` and its case,
scan shift through all 4 tile and 36 top chains, the four-state check, the
layout, SLVT and register-name checks, the ECO guard's case, the power
classes and their case, ``compare-arrival`` (``clk`` -1.85 / +2.05 ps,
``hclk`` 0.00 / -0.40 ps), ``compare-dropin-case`` and
``signoff-verdict-case`` passed, and the target ended ``make signoff_lp:
PASS: every step passed`` (``runs/excerpts/R26-signoff-lp.txt``). R21 and
R25 before it stopped on faults of the target (a comma in a make conditional,
and a failing case whose late arrival fell inside the window), each fixed in
a commit of its own. R22 to R24 rebuilt the released grades and the
derivative from clean clones of commit 0da5283, whose flow files for those
levels equal the release commit's, in 628, 722 and 524 s. CI (``.ci/run``)
on a clean clone of commit 3836c2f with an empty HOME passed 23 steps and
failed none in 1,093 s at 6 threads, beside four running coverage draws.

What changed since 1.6
~~~~~~~~~~~~~~~~~~~~~~

* The lp top's tree stage splits ``clk``'s root into a trunk head and a
  register head and picks them, the register tree's first cell and a root
  chain by the estimated arrival at SS and FF against one table
  (``constraints/clock_arrivals.txt``, release 1.5's published arrivals),
  weighing most the part of the error that a Vt trim cannot take out; the
  trunk head keeps the tiles' registers where the tree builder put them;
  ``hclk``'s first levels are sized likewise (``flow/top/aim.tcl``).
* A trim stage on the last routed database corrects each clock's arrival by
  Vt on the same footprint, with no new routing (``flow/top/trim.tcl``).
* The power recoveries keep every pin that a slowed cell drives under 256 ps
  of slew, and the ECO sizes up the drivers of its few electrical misses
  instead of its whole repair, which buffered some 5,000 nets into the tiles
  for two slew misses (runs A1, A2).
* ``make preroute-check``: flat timing and the tile budgets on the tree
  stage's netlist and estimated wires, before routing.
* ``make clock-paths`` (``scripts/clock_paths.tcl`` and ``.py``): each
  clock's path to the top's registers, level by level, cell and wire delay at
  SS and FF, for 1.5's top and the lp top after the tree stage, routing and
  the trim.
* The drop-in comparison has two keys: ``make compare-abstract`` (never
  listed; it stops ``make signoff``) and ``make compare-arrival`` (may be
  listed in ``signoff/pending``); ``make compare-dropin`` runs both.
* ``make signoff`` judges every project step against ``signoff/pending``
  (``scripts/project_verdict.py``): OPEN while a listed step fails (exit 1
  with ``--release``), FAIL on an unlisted failure, a listed
  ``compare-abstract`` or a row under a step that passes; ``make
  signoff-verdict-case`` shows each, and CI runs it.
* ``scripts/slack_classes.tcl``: the top's worst setup and hold by path class.
* ``doc/design_review.rst`` holds the review of 1.7 (K1 to K4).

Results
~~~~~~~

==================================  ==============================  ==============================
figure                              1.6 (run)                       1.7 (run)
==================================  ==============================  ==============================
``clk`` mean arrival, SS / FF       390.3 / 248.4 ps (U19)          407.8 / 253.8 ps (U20)
``hclk`` mean arrival, SS / FF      205.0 / 124.0 ps (U19)          188.4 / 115.2 ps (U20)
delivered, against 1.5: the         19.25 ps (R17)                  2.05 ps (A5, R26)
larger of the four
port registers from the mean        clk 9.8 ps (U19)                clk 9.0 of 47 ps, hclk 7.0 of
                                                                    200 ps (U20)
tiles' registers less top's mean    -25.5 to -8.0 ps SS, -14.1 to   -28.7 to -6.8 ps SS, -11.9 to
                                    +1.3 ps FF                      +5.5 ps FF
top power at TT                     177.311 mW (U19)                177.229 mW (U20)
receiver standard-cell power        97.295 mW (U19)                 97.213 mW (U20)
top's own cells                     13.231 mW (U19)                 13.149 mW (U20)
top clock network                   587 cells, 1.935 mW (U19)       589 cells, 1.936 mW (U20)
placed cells                        217,788 (U19)                   217,810 (U20)
setup at SS, tile and top           +3.6 ps, +4.8 ps (T18, U19)     +3.6 ps, +4.3 ps (T19, U20)
hold at FF, tile and top            +10.2 ps, +5.0 ps (T18, U19)    +10.2 ps, +5.0 ps (T19, U20)
flat timing, both modes             +3.6 / +5.0 ps (F14)            +3.6 / +5.0 ps (F15)
DFE loop, each tile, SS             +410.7 ps (F14)                 +410.7 ps (F15)
tile input budgets guaranteed       +38.6 / +8.5 ps (F14)           +32.3 / +5.7 ps (F15)
pins over the maximum budget        1,043 (F14)                     1,015 (F15)
hold buffers, top; receiver         1,183; 6,487                    1,236; 6,540
worst slew at the top               0.307 ns (U19)                  0.310 ns (U20)
SLVT share, tile and top            0.9%, 0.6%                      0.9%, 0.7%
static IR drop, tile and top        0.41%, 1.86% (T18, U19)         0.41%, 1.86% (T19, U20)
==================================  ==============================  ==============================

``runs/Z-release-1.7.rst`` gives the cause, each attempt, the arrivals after
the tree stage, routing and the trim, and the slack by path class before and
after.

Known weaknesses
~~~~~~~~~~~~~~~~

* The ``clk`` arrival keeps 3.15 ps of the 5 ps window at SS and 2.95 ps at
  FF. The trim corrects by Vt, which moves FF by 0.31 of SS, so it takes out
  little of an error that is alike at both corners; it found no ``clk``
  combination that gained 0.5 ps on A5.
* Margins stay thin: the tile keeps 3.6 ps of setup at SS, flat timing
  3.6 ps, the top +4.3 ps (the top-to-tile paths, 1.1 ps less than in 1.6),
  and the top's worst slew is 0.310 ns at SS against 0.32 ns.
* The power recoveries took 19.4 ps of setup from an ``adc_data`` input path
  and 162 ps from a read-back path against 1.6 (both keep 19.5 and 72.5 ps);
  layouts from a new tree differ in what recovery leaves.
* The lp top's ECO sizes up the drivers of its electrical misses; its whole
  repair buffered some 5,000 nets into the tiles for two slew misses (A1).
* A chip that took 1.6 moves its clocks by up to +17.4 ps (``clk`` at SS)
  and -16.6 ps (``hclk`` at SS) to take 1.7.
* The trim stage's block that reads the tiles' clock pins and views repeats
  the released ECO's (``flow/top/eco.tcl``), which stays unchanged so that
  the released grades rebuild as they are.
* The DRC coverage draws are still short: 12 of the 15 owed to the 1.5
  and 1.4 top streams ran (3 not drawn: rxdsp_eco1 6; rxdsp_1125_eco1 6; rxdsp_compact 7), and the 1.7 top
  stream got 5 of its 8 (662 of 1,458 windows); no judged marker in
  any.

Release 1.6
-----------

Release 1.6 is commit 5787190: the low-power layout of the 1.0625 GHz
design, levels ``rxdsp_tile_lp`` and ``rxdsp_lp`` (``GRADE=lp``), with its
layouts, views (``views_lp/``) and delivery (``build/handoff/rxdsp_lp-1.6/``).
The RTL, bench, clocks, port budgets, outlines, tile placement, power grid,
bumps and scan chains are release 1.2's. Releases 1.2 to 1.5 stay as
delivered and still rebuild to their manifests.

Verdict
~~~~~~~

Both levels meet their power goals: the tile's standard cells take 10.508 mW
at TT (10.52 mW allowed, 11.692 mW in 1.2) and the receiver's 97.295 mW
(97.86 mW allowed, 108.736 mW in 1.2), with 217,788 placed cells (218,434
allowed). The tile ends in SIGNOFF PASS (T18, 28 checks) and the top in
SIGNOFF PASS (U19). The top is not a drop-in for release 1.5: its abstract
is 1.5's pin for pin, but the mean clock arrival at its port registers moved
by up to 19.2 ps (5 ps allowed), and the integration notes publish the new
arrivals.

=====  ===========  ======================================  ============================================
run    level        kind                                    verdict
=====  ===========  ======================================  ============================================
B1     tile         ``power`` on 1.2's tile                 21.695 mW, 11.692 mW of standard cells
B2     top          ``power`` on 1.2's top                  188.756 mW, receiver 108.736 mW
T18    tile lp      whole sign-off, recorded                PASS: 28 passed
U19    top lp       whole sign-off, recorded                PASS: 30 passed, both power goals met
R17    lp           clean ``make signoff GRADE=lp``,        PASS at both levels (28 and 30), delivery
                                                            equal to ``views_lp/MANIFEST``; every step
                                                            but ``compare-dropin`` passed
                    ``--release``
R18    1.0625 GHz   clean rebuild, ``make handoff`` and     ``views/MANIFEST`` and ``views_eco1/MANIFEST``
                    ``make handoff-eco``                    reproduced byte for byte
R19    1.125 GHz    the same with ``GRADE=1125``            ``views_1125/MANIFEST`` and
                                                            ``views_1125_eco1/MANIFEST`` reproduced
R20    compact      clean rebuild and ``make handoff``      ``views_compact/MANIFEST`` reproduced byte
                                                            for byte
D2     lp           further ``drc`` draws                   no judged marker: tile 98 of 143 windows in
                                                            20 draws, top 607 of 1,458 in 4 of 8
=====  ===========  ======================================  ============================================

R17 ran ``make signoff GRADE=lp SIGNOFF_FLAGS=--release`` on a clean clone of
commit 5787190 with empty HOME and build folders, in 2,801 s at 6 threads
(sign-off at 8 jobs). It rebuilt both levels from synthesis and a delivery
equal to ``views_lp/MANIFEST`` byte for byte. Both levels passed ``signoff run
--release`` (28 and 30 checks, ``record``, ``rebuilt``, ``levels`` and
``goals`` among them; ``lock`` is not applicable without the locked set beside
the clone). Flat timing (+3.6 ps setup at SS, +5.0 ps hold at FF, the DFE
loop +410.7 ps in every tile), ``make tile-budget`` and its case, scan shift
through all 4 tile and 36 top chains, the four-state check, the layout, SLVT
and register-name checks, the ECO guard's case, the power classes and their
case and the drop-in comparison's case passed. The drop-in comparison itself
failed on the clock arrivals (``clk`` -19.25 ps at SS, ``hclk`` +16.60 and
+9.05 ps), so the target ended with ``failed: compare-dropin``
(``runs/excerpts/R17-signoff-lp.txt``). R18 to R20 rebuilt the released grades and the derivative from clean
clones of commit 3af5146, whose flow files for those levels equal the release
commit's, with empty build folders (flow and delivery, no sign-off), in 508,
513 and 449 s at 6 threads.

What changed since 1.5
~~~~~~~~~~~~~~~~~~~~~~

* ``GRADE=lp`` builds the low-power levels in their own folders, with their
  own configurations (power and placed-cell goals among them), design
  descriptions, delivery (``rxdsp_lp-1.6``), banner, views and records.
* Tile: placement at 0.75 density (0.68 released), BUFx6f LVT clock leaves in
  clusters of 30 sinks (BUFx12f in 24), Vt recovery after hold repair, on the
  global routes and in the ECO on the extracted wires, registers back to
  SDFHx1, and setup repair on the global routes only where it misses. Cells
  on paths through the tile's pins keep their Vt and size.
* Top: repair buffers stepped down in size and Vt recovered on the global
  routes, Vt recovered again in the ECO, output ports padded to 30 ps of hold
  at FF, and the ECO's measured setup guard. The register tree and the
  electrical repair margins are the released ones.
* ``scripts/power_classes.py`` (``make power-classes``) classes sign-off's
  instance power; ``scripts/stage_power.tcl`` estimates a stage's power with
  the bench's activity; ``scripts/held_registers.py`` counts registers that
  the free-running clock holds; ``scripts/clock_wire.tcl`` measures the clock
  network.
* ``make tile-budget`` compares the tile's maximum input and output budgets
  with what the top takes at SS, and fails on a negative flat slack
  (``make tile-budget-case``).
* ``scripts/compare_dropin.py`` (``make compare-dropin``) compares 1.6's top
  with 1.5's abstract and published clock arrivals; the delivery's
  constraint log names each reference register's clock.
* The ECO's guard reads the endpoint behind delay cells stacked two deep.
* CI adds the lp configurations' ``lock`` and ``design`` and the lp tile
  through global placement with its early sign-off, and runs the compact
  derivative's bench once, as the 1.0625 GHz grade's.
* ``doc/design_review.rst`` holds the review of 1.6 (P1 to P6).

Results
~~~~~~~

==================================  ==============================  ==============================
figure                              1.2 (run)                       1.6 (run)
==================================  ==============================  ==============================
tile power at TT                    21.695 mW (B1)                  20.510 mW (T18)
tile standard-cell power            11.692 mW (B1)                  10.508 mW, -10.1% (T18)
top power at TT                     188.756 mW (B2)                 177.311 mW (U19)
receiver standard-cell power        108.736 mW (B2)                 97.295 mW, -10.5% (U19)
top's own cells                     15.156 mW (B2)                  13.231 mW, -12.7% (U19)
tile clock network                  310 cells, 7,389 um, 2.237 mW   304 cells, 6,551 um, 1.629 mW
top clock network                   515 cells, 19,102 um, 1.929 mW  587 cells, 19,468 um, 1.935 mW
setup at SS, tile and top           +38.7 ps, +16.9 ps (T8, U12)    +3.6 ps, +4.8 ps (T18, U19)
hold at FF, tile and top            +11.2 ps, +5.1 ps (T8, U12)     +10.2 ps, +5.0 ps (T18, U19)
flat timing, both modes             +16.9 / +5.1 ps (R9)            +3.6 / +5.0 ps (F14)
DFE loop, each tile, SS             +411.6 ps (F7)                  +410.7 ps (F14)
SLVT share, tile and top            15.2%, 9.0%                     0.9%, 0.6%
static IR drop, tile and top        0.46%, 1.97% (T8, U12)          0.41%, 1.86% (T18, U19)
placed cells                        218,434 (U12)                   217,788
hold buffers, tile and top          629 and 878                     663 and 1,183
tile input budgets guaranteed       +25.8 / -2.9 ps (R9)            +38.6 / +8.5 ps (F14)
tiles' registers less top's mean    -14.9 to -2.4 ps SS, +3.3 to    -25.5 to -8.0 ps SS, -14.1 to
                                    +13.1 ps FF                     +1.3 ps FF
clk arrival at the port registers   409.6 ps SS, 251.7 ps FF        390.4 ps SS, 248.4 ps FF
``fec_data`` in the consumer check  --                              +6.3 ps hold at FF
==================================  ==============================  ==============================

``runs/Z-release-1.6.rst`` gives the breakdown by class before and after, the
levers and the runs that judged them.

Known weaknesses
~~~~~~~~~~~~~~~~

* 1.6 is not a drop-in for 1.5: ``clk`` arrives 19.2 ps earlier and ``hclk``
  16.6 ps later at SS. The top's trees are built again on each placement and
  no step aims them at published arrivals; ``make compare-dropin`` fails.
* The margins are spent: the tile keeps 3.6 ps of setup at SS (38.7 ps in
  1.2), flat timing 3.6 ps, the top +4.8 ps, and the top's worst slew is
  0.307 ns at SS against 0.32 ns, since its repair buffers were stepped down.
* The tile's maximum budgets are not what the top keeps: on 1,043 pin paths
  the top takes more than 60% of the period on its side (241 in 1.2), up to
  218 ps more on ``coef_ffe``, where flat timing leaves 6.2 ps. Flat timing,
  not the tile's budget, holds these paths.
* Hold moved between classes: 174 delay cells at the tile's SRAM inputs (38 in
  1.2), since the SRAMs' clock is 46 ps ahead at SS instead of 57, and 230 at
  the top on paths from the tiles (47 in 1.2); the receiver holds 6,487 hold
  buffers against 5,910.
* The DRC coverage draws are short: the lp top got 4 of its 8 draws (607 of
  1,458 windows, 41.6%), and the 15 draws that the 1.5 and 1.4 top streams
  still lack were not run.
* 613 registers a tile hold their value on 98% of the clock edges (0.844 mW
  a tile); gating them is a change of the RTL, left for a later release.

Release 1.5
-----------

Release 1.5 is commit 8d3bb55: a metal-only ECO of both released grades,
levels ``rxdsp_tile_eco1`` and ``rxdsp_eco1`` on release 1.2's final databases
and ``rxdsp_tile_1125_eco1`` and ``rxdsp_1125_eco1`` on release 1.3's. The
streams of 1.2 and 1.3 draw the SRAM's unused pins as 36 nm stubs of M4 in
every tile, which break M4.W.5 (44 nm). The ECO writes the released databases
again unchanged and streams them with every SRAM pin 44 nm long. The RTL,
scripts and databases of 1.2 and 1.3 are unchanged, and ``make`` still
rebuilds their deliveries to ``views/MANIFEST`` and ``views_1125/MANIFEST``.
The compact derivative stays as release 1.4 delivered it. The commits after
it make CI's step for the ECO levels judge their design too, and add
documents and records.

Verdict
~~~~~~~

All four ECO levels are signed off: the tiles in T15 and T16 (SIGNOFF PASS,
29 checks) and the tops in U16 and U17 (SIGNOFF PASS, 31 checks, ``levels``
through T15 and T16), all recorded, with ``frozen`` finding no change.

=====  ===========  ======================================  ============================================
run    grade        kind                                    verdict
=====  ===========  ======================================  ============================================
T15    1.0625 GHz   ECO tile, whole sign-off, recorded      PASS: 29 passed
U16    1.0625 GHz   ECO top, whole sign-off, recorded       PASS: 31 passed
T16    1.125 GHz    ECO tile, whole sign-off, recorded      PASS: 29 passed
U17    1.125 GHz    ECO top, whole sign-off, recorded       PASS: 31 passed
W1-W4  both         ``drc`` on a stub window, released and  released: M4.W.5 in the stub windows; ECO:
                    ECO stream at one seed                  PASS
D1     all three    further ``drc`` draws                   no judged marker
R15    1.0625 GHz   clean ``make signoff``, ``--release``   PASS at both ECO levels (29 and 31), every
                                                            project check passed
R16    1.125 GHz    the same with ``GRADE=1125``            PASS at both ECO levels (29 and 31), every
                                                            project check passed
=====  ===========  ======================================  ============================================

R15 and R16 ran ``make signoff SIGNOFF_FLAGS=--release`` (``GRADE=1125`` for
R16) on clean clones of commits 647f75a and 8d3bb55, which differ only in U17's
record, with empty HOME and build folders, 68 and 69 minutes at 6 threads.
Each rebuilt its grade's released levels from synthesis to a delivery equal
to ``views/MANIFEST`` or ``views_1125/MANIFEST`` byte for byte, then the ECO,
whose delivery equalled ``views_eco1/MANIFEST`` or ``views_1125_eco1/MANIFEST``
and differed from the release's in the GDS alone. Both ECO levels passed
``signoff run --release`` with ``record``, ``rebuilt``, ``levels`` and
``frozen`` (``lock`` is not applicable without the locked set beside the
clone), and the stream and delivery comparisons with their failing cases,
flat timing, ``make tile-budget``, scan shift, the four-state check and the
layout checks passed. CI on a clean clone of commit ac9efcd with an empty HOME
passed its 19 steps in 948 s.

Manifests: ``views_eco1/MANIFEST`` and ``views_1125_eco1/MANIFEST`` (1.5),
checked by ``make handoff-eco``; ``views/MANIFEST`` (1.2),
``views_1125/MANIFEST`` (1.3) and ``views_compact/MANIFEST`` (1.4), checked by
``make handoff``.

What changed since 1.4
~~~~~~~~~~~~~~~~~~~~~~

* ``eco/`` holds the ECO stage (``make eco``), its four configurations and
  its delivery (``make handoff-eco``, ``build/handoff/rxdsp_eco1-1.5`` and
  ``rxdsp_1125_eco1-1.5``).
* ``make signoff`` of a released grade rebuilds its frozen levels and their
  delivery, then the ECO, and signs off the ECO levels with the project's own
  checks, the stream and delivery comparisons among them.
* In each 1.5 delivery only ``gds/rxdsp.gds`` differs from the release's; the
  LEF, Liberty, netlists and constraints differ in their first line alone,
  which names release 1.5, and the SPEF files are equal.
* The delivered netlists are no longer committed under ``views*/netlist/``;
  the manifests keep their hashes, and ``[[rebuilt]]`` compares the LEF,
  Liberty, constraints and manifest.
* Each released configuration's modes, budgets and power feed moved into
  ``signoff/LEVEL_layout.toml``, which its ECO level includes too.
* ``make drc-draws``, ``drc-coverage`` and ``stub-windows`` run further
  ``drc`` draws, each in its own folder, and tabulate the windows checked.
* The top pictures keep their legend whole and their tile names clear of the
  SRAMs.

Results
~~~~~~~

The ECO levels' figures equal the releases' (runs/Z-release-1.5.rst): setup
+38.7 / +16.9 ps and hold +11.2 / +5.2 ps for the 1.0625 GHz tile and top
(T15, U16), +30.5 / +6.5 ps and +1.0 / +3.0 ps for the 1.125 GHz grade (T16,
U17), power 21.69 and 188.76 mW, 22.14 and 193.05 mW at TT, IR drop 0.46% and
1.97%, 0.48% and 1.57% (estimates). The stream comparison finds 521 SRAM pin
shapes of M4 replaced at each level and nothing else.

DRC coverage (D1, ``make drc-draws``): the 1.0625 GHz ECO tile's stream was
checked on 101 of its 143 windows in 22 draws and the 1.125 GHz one's on 104
in 22, the compact tile's on 88 of 110 in 21, and the three tops' on 511, 510
of 1,458 and 439 of 1,250 windows in 3 draws each. No draw found a judged
marker. The windows left over lie over the SRAMs in the tiles and over the
tiles at the tops.

Known weaknesses
~~~~~~~~~~~~~~~~

* ``drc`` samples its windows, and the coverage draws of D1 fall short of
  the planned 20 tile and 8 top draws for each delivered stream: the three tile streams got 22, 22 and 21 draws against 20 (each level's whole run and stub draw among them), but the three top streams only 3 each against 8.
  The windows that no draw reached lie over the SRAMs in the tiles and over
  the tiles, in the channels or among the top's cells at the top
  (runs/Z-release-1.5.rst).
* The 1.2 and 1.3 GDS files keep the 36 nm pins and must not be used. A chip
  that draws ``fakeram7_64x256`` from its LEF elsewhere, or merges first-wins,
  can bring them back (integration notes).
* The released levels' other weaknesses hold unchanged, since the databases
  are theirs (release notes of 1.2 and 1.3).

Release 1.4
-----------

Release 1.4 is commit 9d2ee27: the compact derivative of the 1.0625 GHz
design, levels ``rxdsp_compact`` and ``rxdsp_tile_compact`` (``GRADE=compact``),
with its layouts, views and delivery and the records of T14 and U15. The RTL,
testbench, period, budgets and layers are release 1.2's. The tile's rows are
sized for 65% starting utilization of its cells, taps and hold reserve
instead of the released 60% of the core, which gives a tile of 108.432 x
90.72 um and a top of 498.96 x 249.48 um. Releases 1.2 and 1.3 stay as
delivered. The commits after it change only documents and records.

Verdict
~~~~~~~

Both levels of the derivative are signed off: the tile in T14 (SIGNOFF PASS,
28 checks) and the top in U15 (SIGNOFF PASS, 30 checks, ``levels`` through
T14), both recorded.

=====  ===========  ======================================  ============================================
run    design       kind                                    verdict
=====  ===========  ======================================  ============================================
T14    compact      tile, whole sign-off, recorded          PASS: 28 passed
U15    compact      top, whole sign-off, recorded           PASS: 30 passed
R12    compact      clean ``make signoff GRADE=compact``,   PASS at both levels (28 and 30), ``record``
                    ``--release``                           and ``rebuilt`` among them
R13    1.0625 GHz   clean rebuild and ``make handoff``      ``views/MANIFEST`` reproduced byte for byte
R14    1.125 GHz    the same with ``GRADE=1125``            ``views_1125/MANIFEST`` reproduced byte for
                                                            byte
=====  ===========  ======================================  ============================================

R12 rebuilt both levels of the derivative from a clean clone of commit 9d2ee27
with an empty build folder, and a delivery equal to ``views_compact/MANIFEST``
byte for byte. Flat timing (F11's figures), ``make tile-budget``, scan shift
through all 4 tile and 36 top chains, the four-state reset check, the layout,
SLVT and register-name checks and ``make check-guard-case`` passed. R13 and R14 rebuilt the released grades from clean clones of the same
commit with empty build folders (flow and delivery, no sign-off), since the
flow scripts that all three share changed. Excerpts are in ``runs/excerpts/``.

CI on a clean clone of commit 9d2ee27 with an empty HOME passed its 18 steps
in about 11 minutes.

Manifests: ``views/MANIFEST`` (1.2), ``views_1125/MANIFEST`` (1.3) and
``views_compact/MANIFEST`` (1.4), each checked by ``make handoff`` of its own
``GRADE``.

What changed since 1.3
~~~~~~~~~~~~~~~~~~~~~~

* ``GRADE=compact`` builds the derivative in its own folders, with its own
  configurations, design descriptions, delivery (``rxdsp_compact-1.4``),
  banner, views and records.
* The tile's outline is given in sites and rows by the derivative's rule, and
  the floorplan check holds it to 65% of the standard-cell rows and reports
  both readings of the starting utilization for every tile.
* The tile's hold stage can put setup repair's SLVT scan flops back to LVT
  (469 of 487 in the derivative), which cut its scan-shift hold buffers from
  113 to 40.
* The top's M7 straps stand either side of the tiles' centre lines and M9 in
  pairs astride them, with bump columns over the tiles (grid study I1).
* The ECO's setup guard measures each delay cell's cost where it is
  legalized, and its counts fail on an endpoint behind a delay cell with
  less than 10 ps of setup (``make check-guard-case``).
* The derivative's stream draws the SRAM pins 44 nm long, since unused
  36 nm pins broke M4.W.5 in U14.
* ``make congestion-tile`` draws the router's congestion map, and ``make
  grid-study`` repeats I1.
* ``doc/design_review.rst`` holds the review of the derivative (C1 to C5).

Results
~~~~~~~

==================================  ===============================================
figure                              value (run)
==================================  ===============================================
tile outline, starting utilization  108.432 x 90.72 um; 0.656 of the rows, 0.737 of
                                    the core
top outline                         498.96 x 249.48 um (124,481 um2)
tile placed, before the tree        +25.7 ps of setup at SS
tile global route                   no overflow at the end (753 tracks at first)
setup at SS, tile and top           +34.2 ps, +16.0 ps (T14, U15)
hold at FF, tile and top            +10.6 ps, +5.0 ps (T14, U15)
flat timing, both modes             +16.4 ps setup at SS, +5.1 ps hold at FF (F11)
DFE loop setup slack, each tile     +439.2 ps at SS (F11)
``adc_data`` in the consumer check  +46.1 ps setup at SS, +20.6 ps hold at FF
``fec_data`` in the consumer check  +195.8 ps setup at SS, +9.9 ps hold at FF
throughput                          30.00 symbols per cycle (bench in U15)
static IR drop, tile and top        0.61%, 1.23% / 1.20% (T14, U15; estimates)
power at TT                         21.49 mW a tile, 186.6 mW in all (estimates)
standard-cell density of the rows   66.9% (T14)
SLVT share, tile and top            13.6%, 10.7%
placed cells                        24,316 a tile, 25,078 top, 219,606 in all (+7.1%)
hold buffers                        301 a tile, 818 at the top
tile input budgets                  least +21.6 / -1.0 ps against 20 / -11 ps in use
tiles' registers less top's mean    -13.5 to +1.6 ps (SS), -4.0 to +9.3 ps (FF)
==================================  ===============================================

``runs/Z-release-1.4.rst`` puts these beside release 1.2's, with the hold
buffers by class and the trace of their fall from 1.2 to 1.3.

Hand-off
~~~~~~~~

``make handoff GRADE=compact`` builds ``build/handoff/rxdsp_compact-1.4/`` and
checks it against ``views_compact/MANIFEST``; its banner reads release 1.4
(compact derivative). The cells are named ``rxdsp`` and ``rxdsp_tile`` as in
releases 1.2 and 1.3, with other contents and outlines, so a chip takes one of
the three deliveries.

==========================  ===========  ==================
file                        bytes        SHA-256 (first 16)
==========================  ===========  ==================
``gds/rxdsp.gds``           105,547,444  c7248b89736d461e
``lef/rxdsp.lef``           103,089      f52fb20af2558bf9
``lib/rxdsp_FF.lib``        1,744,907    ab5006f574f2b951
``lib/rxdsp_SS.lib``        1,705,533    3df585a1cd038ef9
``lib/rxdsp_TT.lib``        1,742,149    513961194728301a
``netlist/rxdsp.v``         2,883,591    480f1e916f343683
``netlist/rxdsp_tile.v``    3,064,857    18d554cb9fc5cd6a
``sdc/rxdsp_func_FF.sdc``   187,728      a64d12583209a625
``sdc/rxdsp_func_SS.sdc``   187,772      8720bf2fda44b265
``sdc/rxdsp_func_TT.sdc``   187,788      4d7947bfd81931d7
``sdc/rxdsp_shift_FF.sdc``  187,612      2a8defd63dd1f4ab
``sdc/rxdsp_shift_SS.sdc``  187,656      88e1de5008bc2aea
``sdc/rxdsp_shift_TT.sdc``  187,672      ec86911e5562b760
``spef/rxdsp.spef``         80,404,162   b0a3763d9edd3f8c
``spef/rxdsp_tile.spef``    39,059,266   9fa2ceb102af23f7
==========================  ===========  ==================

Known weaknesses
~~~~~~~~~~~~~~~~

* The released tiles (1.2, 1.3) keep 36 nm SRAM pin stubs that break M4.W.5
  where sign-off's sampled windows did not look. Their deliveries are not
  changed.
* The derivative's functional tile inputs keep 1.6 ps over their 20 ps budget;
  its top holds 2,067 more repair buffers than 1.2's, not traced.
* Sign-off samples a fifth of the ``drc`` windows; the compact tile ran three
  more draws, the top none.
* Power counts each SRAM twice, so power and drop are estimates, and every
  weakness listed for 1.2 still holds.

Release 1.3
-----------

Release 1.3 is commit 6438d20: a second speed grade of the block at
1.125 GHz (888 ps), levels ``rxdsp_1125`` and ``rxdsp_tile_1125``, with its
layouts, views and delivery and the records of T10 and U13. The RTL, the
testbench, the outlines and the layers are those of release 1.2, and the
1.0625 GHz grade stays as release 1.2 delivered it. The commits after it
change only documents and records.

Verdict
~~~~~~~

Both levels of the grade are signed off: the tile in T10 (SIGNOFF PASS,
28 checks) and the top in U13 (SIGNOFF PASS, 30 checks, ``levels`` through
T10), both recorded.

=====  ==========  ====================================  ==========================================
run    grade       kind                                  verdict
=====  ==========  ====================================  ==========================================
T10    1.125 GHz   tile, whole sign-off, recorded        PASS: 28 passed
U13    1.125 GHz   top, whole sign-off, recorded         PASS: 30 passed
R10    1.125 GHz   clean ``make signoff GRADE=1125``,    PASS at both levels (28 and 30), ``record``
                   ``--release``                         and ``rebuilt`` among them
R9     1.0625 GHz  clean ``make signoff``,               PASS at both levels (28 and 30), ``record``
                   ``--release``, commit cd0de45         and ``rebuilt`` among them
R11    1.0625 GHz  the same on commit 6438d20            PASS at both levels (28 and 30), ``record``
                                                         and ``rebuilt`` among them
=====  ==========  ====================================  ==========================================

R10 rebuilt both levels of the grade from a clean clone of commit 6438d20 with
an empty build folder, and a delivery equal to ``views_1125/MANIFEST`` byte for
byte. Flat timing (F10's figures), ``make tile-budget``, scan shift through all
4 tile and 36 top chains, the four-state reset check and the layout, SLVT and
register-name checks passed. R9 and R11 did the same for the 1.0625 GHz grade
and reproduced ``views/MANIFEST`` byte for byte. Excerpts are in
``runs/excerpts/``.

What changed since 1.2
~~~~~~~~~~~~~~~~~~~~~~

* ``constraints/grade.tcl`` gives each grade's period and tile input budgets,
  and the constraints derive every figure that follows the period from it
  (the ADC budget of 65% rounded up to the ps, the host budget of 45% rounded
  up to 5 ps, the reset and crossing bounds and the scan ports' tenth). The
  1.0625 GHz grade's stand-alone constraints are byte for byte those of 1.2.
* Each grade has its own design descriptions, configurations, build folders,
  delivery, banner, committed views and run records (``GRADE=1125``).
* The grade's tile keeps the released outline, and its top widens M8 and M9
  and stands the bumps in columns over the tiles (layout notes, The 1.125 GHz
  grade).
* The ECO can give output ports a floor of their own, keep setup-short
  endpoints out of hold padding and swap the padding on setup-short input
  paths to SLVT; only the grade uses these.
* Flat timing fails on a miss, and counts the top's port budgets from the
  top's own registers, as sign-off does.
* ``make tile-budget`` reports each grade's margin below the guarantee and is
  a step of ``make signoff``; ``make sram-paths`` reports the SRAMs' clock
  offset and paths; one script streams both levels' GDS.
* ``doc/design_review.rst`` holds the review of the grade (G1 to G6).

Results
~~~~~~~

==================================  ===============================================
figure                              value (run)
==================================  ===============================================
first synthesis of the tile         22,590 cells at 888 ps (22,823 at 941 ps)
tile placed, before the tree        +10.0 ps of setup at SS
setup at SS, tile and top           +30.5 ps, +6.5 ps (T10, U13)
hold at FF, tile and top            +1.0 ps, +3.0 ps (T10, U13)
flat timing, both modes             +6.4 ps setup at SS, +3.1 ps hold at FF (F10)
DFE loop setup slack, each tile     +311.1 ps at SS (F10)
``adc_data`` port slacks            +6.5 ps setup at SS, +3.0 ps hold at FF (U13's layout)
``fec_data`` port slacks            +220.0 ps setup at SS, +44.6 ps hold at FF
throughput                          30.00 symbols per cycle (bench in U13)
static IR drop, tile and top        0.48%, 1.20% / 1.57% (T10, U13; estimates)
power at TT                         22.14 mW a tile, 193.1 mW in all (estimates)
SLVT share, tile and top            8.0%, 11.4%
placed cells                        24,078 a tile, 23,014 top, 215,638 in all (+5.2%)
hold buffers                        199 a tile, 887 at the top
tile input budgets                  least +33.5 / -2.4 ps against 20 / -11 ps in use
tiles' registers less top's mean    -9.5 to +6.2 ps (SS), -3.4 to +10.5 ps (FF)
==================================  ===============================================

The power figures count each SRAM twice, by its Liberty and by the
specification's 2 mW, so they are estimates. ``runs/Y-release-1.3.rst`` has
the figures beside release 1.2's and the hold buffers by class.

Hand-off
~~~~~~~~

``make handoff GRADE=1125`` builds ``build/handoff/rxdsp_1125-1.3/`` and
checks it against ``views_1125/MANIFEST``; its banner reads release 1.3
(1.125 GHz grade). ``make handoff`` still builds release 1.2's delivery and
checks it against ``views/MANIFEST``. A chip takes one grade.

==========================  ===========  ==================
file                        bytes        SHA-256 (first 16)
==========================  ===========  ==================
``gds/rxdsp.gds``           110,379,290  6b03fe7b96916986
``lef/rxdsp.lef``           102,969      70909bc5f104fcbb
``lib/rxdsp_FF.lib``        1,720,809    8c22660e2d4e6622
``lib/rxdsp_SS.lib``        1,667,899    c0e28087725e2258
``lib/rxdsp_TT.lib``        1,739,282    d38a032d78bae8b0
``netlist/rxdsp.v``         2,717,467    461293fbec88685b
``netlist/rxdsp_tile.v``    3,063,555    9382a5c47a18ea42
``sdc/rxdsp_func_FF.sdc``   187,725      f6e97411df76e8ff
``sdc/rxdsp_func_SS.sdc``   187,769      5cf6b66baf98af05
``sdc/rxdsp_func_TT.sdc``   187,785      4fa014a95ada8175
``sdc/rxdsp_shift_FF.sdc``  187,609      f970a89b405d360b
``sdc/rxdsp_shift_SS.sdc``  187,653      afb4c0c259dc7e27
``sdc/rxdsp_shift_TT.sdc``  187,669      a4f211955882bfab
``spef/rxdsp.spef``         79,954,453   504d551e081633de
``spef/rxdsp_tile.spef``    40,457,518   34df44fb18add22c
==========================  ===========  ==================

Known weaknesses
~~~~~~~~~~~~~~~~

* The grade's margins are thin: the tile's hold is +1.0 ps at FF on
  ``scan_in[0]``, the top's setup +6.5 ps at SS on ``adc_data``, its hold
  +3.0 ps at FF, and the consumer check reads +2.4 ps of ``adc_data`` setup
  and +1.8 ps of ``fec_data`` hold. The ``adc_data`` capture registers sit on
  a branch whose wires weigh more than the mean's, so they are clocked early
  at SS and late at FF, which narrows the window from both sides.
* The ECO's setup guard uses 70 ps of setup slack as the cost of its delay
  cell, which a routed cell with its wires exceeded on two inputs
  (``adc_data[162]`` and ``[165]``, 6.5 ps left).
* The drop figures rest on 22.14 mW a tile from the grade's own sign-off and
  on the specification's SRAM estimate; the grid widths were chosen on the
  drop alone.
* Everything listed for release 1.2 below still holds for both grades.

Release 1.2
-----------

Release 1.2 is commit 49c20fe: its layouts, views and delivery, and the
records of T8 and U12. The commits after it change only documents and
records. It removes hold buffers and cells at their causes; the RTL, the
outlines, the limits and the bench are those of 1.1.

Verdict
~~~~~~~

Both levels are signed off: the tile in T8 (SIGNOFF PASS, 28 checks) and the
top in U12 (SIGNOFF PASS, 30 checks, ``levels`` through T8), both recorded.

=====  =====  ========================  ==============================================
run    level  kind                      verdict
=====  =====  ========================  ==============================================
T8     tile   whole sign-off, recorded  PASS: 28 passed
U12    top    whole sign-off, recorded  PASS: 30 passed
R7     tile   clean ``make signoff``,   PASS: 28 passed, ``record`` among them
              ``--release``
R8     top    clean ``make signoff``,   PASS: 30 passed, ``record`` and ``rebuilt``
              ``--release``             among them
=====  =====  ========================  ==============================================

R7 and R8 are ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 49c20fe with an empty build folder. They rebuilt both levels and a
delivery equal to ``views/MANIFEST`` byte for byte; both ``--release`` runs end
in SIGNOFF PASS with their ``record`` checks passing against T8 and U12, and
flat timing (the figures of F7), scan shift through all 4 tile and 36 top
chains, the four-state reset check and the layout, SLVT and register-name
checks pass. One tile mutant survives in R7, where the tile's own bench does
not count; the bars are met. CI on the same commit: 7 passed, 0 failed.
Excerpts of T8, U12, R7 and R8 are in ``runs/excerpts/``.

What changed since 1.1
~~~~~~~~~~~~~~~~~~~~~~

* The tile's SRAMs hang two buffers up the clock tree, 33.1 ps ahead of the
  registers' mean at FF (56.8 ps at SS, charged to the write paths' setup,
  which keep +278.6 ps): 38 delay cells at the SRAM inputs, against 824 on
  the leaf.
* The tile's minimum input budgets are derived from what the top guarantees
  at the tile's pins (``make tile-budget``; specification, Timing budgets):
  20 ps for the functional inputs and -11 ps for ``scan_in``, in place of 0.
  On 1.2's layouts the guarantee is +25.8 ps and -4.6 ps, and flat timing
  reads every tile input path at +29.5 ps of hold or more at FF.
* The tile's scan chains are restitched leaf by leaf after the clock tree, as
  the top's are; chains, lengths and ports are unchanged.
* The top's hold repairs on estimated and on the flow's own extracted wires
  leave the paths from the tiles to the top to the ECO stage, which repairs
  them on sign-off's extraction, and aim at 0 ps (the ECO at 5 ps).
* ``doc/design_review.rst`` holds three cases of this change's review.

Results
~~~~~~~

==================================  =================================================
figure                              value (run)
==================================  =================================================
setup slack at SS, tile and top     +38.7 ps, +16.9 ps (T8, U12)
hold slack at FF, tile and top      +11.2 ps, +5.1 ps (T8, U12)
whole design, flat timing           +22.5 ps setup at SS, +5.1 ps hold at FF (F7)
DFE loop setup slack, each tile     +411.6 ps at SS (F7)
throughput                          30.00 symbols per cycle (bench in U12)
worst slew, top                     0.196 ns against 0.32 ns (U12)
static IR drop, tile and top        0.46%, 1.97% (estimates; T8, U12)
power at TT                         21.70 mW a tile, 188.8 mW in all (estimates)
hold buffers                        629 a tile (1,923 in 1.1), 878 at the top (2,732)
placed cells                        218,434 against the plan's 205,000 (+6.6%; 1.1: +13.4%)
==================================  =================================================

The hold buffers by class, before and after, with the cause of what remains,
are in ``runs/X-release-1.2.rst``.

Hand-off
~~~~~~~~

``make handoff`` builds ``build/handoff/rxdsp-1.2/`` and checks it against
``views/MANIFEST``:

==========================  ===========  ===================
file                        bytes        SHA-256 (first 16)
==========================  ===========  ===================
``gds/rxdsp.gds``           110,661,636  f8951d18b3161ac5
``lef/rxdsp.lef``           102,932      99d8395049970201
``lib/rxdsp_FF.lib``        1,747,815    cc2a4adcb78e9de4
``lib/rxdsp_SS.lib``        1,693,216    5b6934b70e2b736c
``lib/rxdsp_TT.lib``        1,764,602    b3ede1a64776e25d
``netlist/rxdsp.v``         2,725,522    48cd3e06eb3078c3
``netlist/rxdsp_tile.v``    3,091,197    08f0cfcd103e18db
``sdc/rxdsp_func_FF.sdc``   187,767      8852cec757e40002
``sdc/rxdsp_func_SS.sdc``   187,751      fa7947a348ace541
``sdc/rxdsp_func_TT.sdc``   187,767      08a912c7331e88ed
``sdc/rxdsp_shift_FF.sdc``  187,651      0c72c57d53165370
``sdc/rxdsp_shift_SS.sdc``  187,635      5227841b58f1d7eb
``sdc/rxdsp_shift_TT.sdc``  187,651      3663a6fdd05b49dd
``spef/rxdsp.spef``         82,437,966   61b6ede95373e26a
``spef/rxdsp_tile.spef``    40,246,833   845c3ed39ac9273e
==========================  ===========  ===================

Known weaknesses
~~~~~~~~~~~~~~~~

* The top's margins are thin: hold +5.1 ps at FF (U12) on a read-back path
  from ``u_tile6``, the ECO's floor of 5 ps, now that the tile-to-top paths
  are repaired on sign-off's extraction alone; setup +16.9 ps at SS on the
  ``adc_data`` inputs, whose capture registers sit about 11 ps after the mean
  arrival that the port budgets count from.
* 218,434 placed cells against the plan's 205,000 (+6.6%). Of the remaining
  hold buffers, 756 at the top's ports stand for the specification's budgets,
  and 411 in each tile on its inputs come mostly from the tile's 12 ps hold
  repair margin on top of the 20 ps budget.
* The tiles' registers and the top's do not see the clock together at both
  corners: -14.9 to -2.4 ps at SS and +3.3 to +13.1 ps at FF (U12's layout).
* The SRAMs are stand-ins with a typical view, counted twice over in power
  (Liberty and the specification's 2 mW), so power, IR drop and the paths
  through them are estimates, and LVS stops at their pins. The SRAM clock
  offset rests on that view's 50 ps of hold.
* One tile mutant survives at a release, where the tile's own bench does not
  count; the bars are met.
* The late-resolving reset synchronizer case of the AHB slave is not
  simulated.
* The view correction works from one point of each table.

Release 1.1
-----------

Release 1.1 is commit c9a98b9, from which the release runs R5 and R6 rebuilt
both levels from a clean checkout. Its layouts, views and delivery come from commit
ae2af50, built by the flow of commit 7bc5da3 from the RTL of commit e5e3d8b;
the commits after ae2af50 change only documents and records.

Verdict
~~~~~~~

Both levels are signed off. The tile ends in SIGNOFF PASS in its recorded run
T7 and the top in SIGNOFF PASS in U11, whose ``levels`` check reads T7.
Nothing stands open: ``signoff/pending`` is gone, and the sign-off command's
one list of open items is the locked ``tb/pending``.

=====  =====  ========================  ==============================================
run    level  kind                      verdict
=====  =====  ========================  ==============================================
T6     tile   whole sign-off            stopped; ``rtl`` passed, ``electrical`` failed
                                        (port buffers of ``rd_en`` and ``corr_snap``)
T7     tile   whole sign-off, recorded  PASS: 28 passed
U10    top    whole sign-off, recorded  FAIL: 29 passed, ``slack`` (hold -0.16 ps at FF)
U11    top    whole sign-off, recorded  PASS: 30 passed
R5     tile   clean ``make signoff``,   PASS: 28 passed, ``record`` among them
              ``--release``
R6     top    clean ``make signoff``,   PASS: 30 passed, ``record`` and ``rebuilt``
              ``--release``             among them
=====  =====  ========================  ==============================================

R5 and R6 are ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit c9a98b9 with an empty build folder (about 50 minutes at 6 threads, CI
running beside it). They rebuilt both levels and a delivery equal to
``views/MANIFEST`` byte for byte; both ``--release`` runs end in SIGNOFF PASS,
their ``record`` checks pass against the figures of T7 and U11, and the
project's own steps of ``make signoff`` pass too: flat timing (the figures of
F5), scan shift through all 4 tile chains and all 36 top chains, the
four-state reset check and the layout, SLVT and register-name checks. Their
lock check found no locked set beside the clone and was not applicable; T7
and U11 ran it and passed. One tile mutant survives in R5, where the tile's
own bench does not count (see the weaknesses); the bars are met. Excerpts of
T7, U10, U11, R5 and R6 are in ``runs/excerpts/``.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

* The tile's ``rtl`` check, open in 1.0 on a row whose reason blamed the
  sign-off command, is closed at its cause, which was the RTL. The check reads
  the RTL with Yosys's SystemVerilog frontend, which makes each unpacked
  register array one flat vector or a memory, while synthesis names the same
  flops by element and bit, so 2,100 flops of 36 arrays carried different
  names and one was left unpaired. The register arrays of ``tile_ffe``,
  ``tile_corr``, ``tile_demap_pair``, ``tile_spec_pair`` and ``tile_dfe_spec``
  are now packed, outer dimensions ascending, so every flop keeps its name in
  both readings (``make check-register-names``). The rewrite changes no
  function: ``make equiv-released-tile`` proves release 1.0's RTL and this one
  equal through their netlists, the two netlists register by register. That
  proof, the name check and their failing cases run in CI.
* The tile's views were written on the flow's own extraction, and read up to
  5.7 ps of hold (2.9 ps of setup) better than the tile's own timing. They now
  read the wires that sign-off extracts, and the views of both levels are
  measured against their level's own timing at every port and corrected
  before use; the delivered models are checked the same way by
  ``make handoff``. The 11.5 ps that 1.0 reported for ``adc_data`` came from
  the consumer check's own wrapper (a driver cell on the block's clock pin),
  not from the model; the wrapper is fixed. Release 1.0's tile views fail the
  view check at every corner (run V6), its top views pass.
* The ECO reads the wires ahead of the constraints, as sign-off does, and the
  top has a second hold pass at FF alone; run U10 had failed hold by 0.16 ps
  on two ``adc_data`` inputs before.
* The tile's place stage keeps its input ports' buffers from repair (T6).
* The top was laid out again from its floorplan on the new tile views.
* Power and IR drop: each SRAM counts both with what its Liberty states (about
  3.0 mW) and with the specification's 2 mW, which the sign-off limits add, so
  the tile's 10.0 mW of macro power hold 6.0 mW from the Liberty and 4.0 mW
  from the specification. All power and IR figures are estimates.
* Releases are named by their commits; the repository has no tags.
* The testbench files are locked, with ``tb/pending`` of the one row ``*``.

Results
~~~~~~~

==================================  =================================================
figure                              value (run)
==================================  =================================================
setup slack at SS, tile and top     +38.0 ps, +8.6 ps (T7, U11)
hold slack at FF, tile and top      +10.9 ps, +4.9 ps (T7, U11)
whole design, flat timing           +16.4 ps setup at SS, +8.9 ps hold at FF (F5)
DFE loop setup slack, each tile     +405.8 ps at SS (flat timing F5)
throughput                          30.00 symbols per cycle (bench in U11)
worst slew, top                     0.176 ns against 0.32 ns (U11)
static IR drop, tile and top        0.44%, 1.97% (estimates; T7, U11)
power at TT                         21.36 mW a tile, 189.2 mW in all (estimates)
die, tile and top                   120.096 x 100.44 um, 537.84 x 268.92 um
placed cells                        232,525 against the plan's 205,000 (+13.4%)
==================================  =================================================

The top's IR analysis counts each tile with 21.7 mW, release 1.0's figure,
above the 21.36 mW of T7.

Hand-off
~~~~~~~~

``make handoff`` builds ``build/handoff/rxdsp-1.1/`` and checks it against
``views/MANIFEST``:

==========================  ===========  ===================
file                        bytes        SHA-256 (first 16)
==========================  ===========  ===================
``gds/rxdsp.gds``           110,512,106  55c4371dd5a0c1dc
``lef/rxdsp.lef``           102,932      ffe68c300d0fa875
``lib/rxdsp_FF.lib``        1,630,694    085ad2050ee6029d
``lib/rxdsp_SS.lib``        1,611,702    10d91470b145f5c5
``lib/rxdsp_TT.lib``        1,652,124    7c92a438ebac28f1
``netlist/rxdsp.v``         2,925,887    52b394a8b6ba9fbc
``netlist/rxdsp_tile.v``    3,199,781    08b1e672daf88e5b
``sdc/rxdsp_func_FF.sdc``   187,767      394487e417fb4fb4
``sdc/rxdsp_func_SS.sdc``   187,751      7a1cad7c357adfc2
``sdc/rxdsp_func_TT.sdc``   187,767      7c37f2bfe336ec02
``sdc/rxdsp_shift_FF.sdc``  187,651      3f393d0c7c433d5c
``sdc/rxdsp_shift_SS.sdc``  187,635      78b791553351334a
``sdc/rxdsp_shift_TT.sdc``  187,651      9699f17a8bd10176
``spef/rxdsp.spef``         80,025,232   43e0d5c7ba15c5da
``spef/rxdsp_tile.spef``    41,374,472   59d3dd119d5bfa97
==========================  ===========  ===================

Known weaknesses
~~~~~~~~~~~~~~~~

* The top's margins are thin: setup +8.6 ps at SS and hold +4.9 ps at FF,
  both on ``adc_data`` input paths, whose capture registers sit about 13 ps
  after the mean clock arrival that the port budgets count from. The hold
  cells that the ECO added there cost the setup side about 8 ps.
* 232,525 placed cells against the plan's 205,000 (+13.4%, 1.0 had +10.1%),
  among them 1,923 hold buffers in each tile and 2,732 at the top; release 1.2
  is to remove them at their causes.
* The tiles' registers and the top's do not see the clock together at both
  corners (a trunk that is mostly wire against a register tree that is mostly
  cells).
* The SRAMs are stand-ins with a typical view, counted twice over in power
  (Liberty and the specification's 2 mW), so power, IR drop and the paths
  through them are estimates, and LVS stops at their pins.
* One tile mutant survives at a release, where the tile's own bench does not
  count (a ``seg_start`` term of ``tile_input``); the bars are met.
* The late-resolving reset synchronizer case of the AHB slave is not
  simulated.
* The view correction works from one point of each table (clock at the edge,
  no input slew, 5 fF of load) and shifts the whole table; a consumer far from
  that point may see a difference of a few tenths of a picosecond.

The README lists these with their causes.


Release 1.0
-----------

Release 1.0 is the PAM6 receive equalizer and joint pair demapper ``rxdsp``,
with eight hardened ``rxdsp_tile`` tiles, laid out on ASAP7 at 1.0625 GHz. It
is commit 7f0a166. The layout, the views and the delivery come from commit
cbea34b; after it, commit d523420 takes the date out of the delivered SPEF
files, and the others change only records, documents and the name of one ECO
report.

Verdict
~~~~~~~

Release 1.0 is not signed off. Neither level reaches SIGNOFF PASS, because
one row stood in ``signoff/pending``: the sign-off command's reading of the
RTL misnames one register bit of the tile's FFE (``u_ffe.cs_s_q[3][16]``), so
its ``rtl`` check cannot pair the nine FFE output registers behind it. The bit
is not constant (``make check-ffe-bit`` of that release), and the equivalence checker proves
the final tile netlist equal to the RTL (``make equiv-final-tile``), which
stands in for that check. Every other check passes at both levels.

=====  =====  ========================  ==============================================
run    level  kind                      verdict
=====  =====  ========================  ==============================================
T5     tile   whole sign-off            OPEN: 28 passed, ``rtl`` open (the row above)
U9     top    whole sign-off, recorded  OPEN: 29 passed, ``levels`` open (through T5)
R1     tile   ``--release``             FAIL: 28 passed, ``rtl`` (the row above)
R2     top    ``--release``             FAIL: 30 passed, ``levels`` (through T5)
R3     tile   clean ``make signoff``    FAIL: 27 passed, ``rtl`` (the row above)
R4     top    clean ``make signoff``    FAIL: 29 passed, ``levels`` (through R3)
=====  =====  ========================  ==============================================

A ``--release`` run allows nothing open, so the pending row fails R1 and,
through the ``levels`` check, R2. R2's ``record`` check passes: the top's
figures lie within 2% of those that U9 recorded in ``runs/signoff.csv``.
R3 and R4 are ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit d523420 with an empty build folder: they rebuilt both levels and a
delivery equal to ``views/MANIFEST`` byte for byte, and their ``record`` and
``rebuilt`` checks pass. Excerpts of all six are in ``runs/excerpts/``.

Results
~~~~~~~

==================================  =================================================
figure                              value (run)
==================================  =================================================
setup slack at SS, tile and top     +35.5 ps, +47.0 ps (T5, U9)
hold slack at FF, tile and top      +6.8 ps, +5.8 ps (T5, U9)
DFE loop setup slack, each tile     +368.5 ps at SS (flat timing F3)
throughput                          30.00 symbols per cycle (bench in U9)
worst slew, top                     0.220 ns against 0.32 ns (U9)
static IR drop, tile and top        0.46%, 1.97% (estimates; T5, U9)
power at TT                         21.7 mW a tile, 189.3 mW in all (estimates)
die, tile and top                   120.096 x 100.44 um, 537.84 x 268.92 um
placed cells                        225,694 against the plan's 205,000
==================================  =================================================

Hand-off
~~~~~~~~

``make handoff`` builds ``build/handoff/rxdsp-1.0/`` and checks it against
``views/MANIFEST``, which lists the SHA-256 and size of each delivered file:

==========================  ============  ===================
file                        bytes         SHA-256 (first 16)
==========================  ============  ===================
``gds/rxdsp.gds``           110,468,054   2779e18e28afccb8
``lef/rxdsp.lef``           102,929       b4a0e5519e0bc11b
``lib/rxdsp_FF.lib``        1,690,550     811c223121da4bdd
``lib/rxdsp_SS.lib``        1,661,336     2bea6018f0104186
``lib/rxdsp_TT.lib``        1,708,810     edcb14292d1af360
``netlist/rxdsp.v``         2,672,943     179bcfdac358965d
``netlist/rxdsp_tile.v``    3,175,813     571dc77d910ea6a2
``sdc/rxdsp_func_FF.sdc``   187,767       1c332c267c1528d2
``sdc/rxdsp_func_SS.sdc``   187,510       2a3fda024ae560fd
``sdc/rxdsp_func_TT.sdc``   187,767       4c616e15c7bfe7c8
``sdc/rxdsp_shift_FF.sdc``  187,651       24caae2ecd6c1327
``sdc/rxdsp_shift_SS.sdc``  187,394       6a50b0044f9ac611
``sdc/rxdsp_shift_TT.sdc``  187,651       9981d260c8fc08d8
``spef/rxdsp.spef``         80,853,547    30053ef4b214c3f4
``spef/rxdsp_tile.spef``    40,601,913    ac6db6c366bd2e3b
==========================  ============  ===================

The integration notes describe each file and how to take it.

Known weaknesses
~~~~~~~~~~~~~~~~

* The pending ``tool:`` row above.
* The top's hold margin at FF is small (+5.8 ps in U9).
* The tiles' registers and the top's do not see the clock together at both
  corners: 9.4 ps late at SS and 8.7 ps early at FF after the trunk balance.
* 225,694 placed cells against the plan's 205,000 (+10.1%), among them some
  590 input hold buffers in each tile that only the tile's own budget needs.
* The SRAMs are stand-ins with a typical view and 2 mW each, so power, IR
  drop and the paths through them are estimates, and LVS stops at their pins.
* One tile mutant survives at a release, where the tile's own bench does not
  count (a ``seg_start`` term of ``tile_input``, which the top never drives
  that way); the bars are met.
* The late-resolving reset synchronizer case of the AHB slave is not
  simulated.
* The delivered timing model reads ``adc_data`` 11.5 ps better at SS than the
  block's own constraints.

The README lists these with their causes.
