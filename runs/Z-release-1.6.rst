Release 1.6: the low-power layout of the 1.0625 GHz grade
=========================================================

Release 1.6 lays the 1.0625 GHz grade out again for power, as the levels
``rxdsp_tile_lp`` and ``rxdsp_lp`` beside the released ones (``GRADE=lp``).
The RTL, the bench, the clocks, the port budgets, both outlines, the tile
placement, the power grid and bumps and the scan chains are release 1.2's.
This record gives the breakdown that chose the levers, the runs that judged
them and the runs that signed the result off.

Breakdown of release 1.2 (B1, B2)
---------------------------------

B1 and B2 ran sign-off's ``power`` check alone on ``rxdsp_tile_eco1`` and
``rxdsp_eco1``, whose databases are 1.2's (``signoff run ... --only power``,
each with its own ``--out``), and ``scripts/power_classes.py`` classed every
instance of ``power/instances.tsv``, with the clock network traced from the
clock ports in the final DEF. Their figures equal T8's and U12's.

=========================  ==========  ==========
figure (mW, TT)            tile (B1)   top (B2)
=========================  ==========  ==========
``power_mw``               21.695      188.756
``macro_power_mw``         10.002      173.600
clock                      2.237       1.929
sequential                 5.515       3.016
combinational              3.940       10.211
internal                   13.158      6.641
switching                  4.220       8.456
leakage                    0.316       0.060
=========================  ==========  ==========

The tile's macros are its two SRAMs, 6.002 mW from their Liberty and 4.0 mW
that the limits add (2 mW each), so its standard-cell power is 11.692 mW.
The top's macros are the eight tiles at 21.7 mW each, so the receiver's
standard-cell power is 188.756 - 8 x 10.002 = 108.736 mW. The goals of 1.6
are 90% of each: 10.52 mW at the tile and 97.86 mW for the receiver
(``[[goal]]`` in ``signoff/rxdsp_tile_lp.toml`` and ``signoff/rxdsp_lp.toml``),
and at most 218,434 placed cells (23,130 at the top and 24,413 in each tile).

By class (``runs/excerpts/B1-power-classes-rxdsp_tile_eco1.txt`` and
``B2-power-classes-rxdsp_eco1.txt``; share of standard-cell power):

==========  ======================  ======================
class       tile: cells, mW, share  top: cells, mW, share
==========  ======================  ======================
clock       310, 2.237, 19.1%       515, 1.929, 12.7%
registers   4,888, 5.515, 47.2%     4,286, 3.016, 19.9%
hold        629, 0.196, 1.7%        878, 0.382, 2.5%
repair      759, 0.148, 1.3%        12,069, 8.718, 57.5%
logic       17,827, 3.597, 30.8%    5,382, 1.111, 7.3%
==========  ======================  ======================

Leakage is 0.06 mW of standard cells at TT at each level, 0.049 mW of it in
SLVT cells, so Vt recovery pays in internal power and input capacitance, not
in leakage. The registers are the largest class of the tile, but they are
clocked by the RTL: of the 2,622 registers on the free-running clock, 613
(0.844 mW a tile, 7.2% of its standard cells) change their output on fewer
than 2% of the clock edges (``scripts/held_registers.py``,
``runs/excerpts/B1-held-registers.txt``; ``u_dfe_spec`` 187, ``u_ffe`` 124,
``u_demap`` 110, ``u_corr`` 118). Gating them is a change of the RTL, left
for a later functional release. The power report gives each register's
power whole, so its clock pin's share is not split out. The clock tree is the
tile's largest class that layout can change, and the top's largest is its
repair buffers, most of them on the long nets between ports, channels and
tiles.

The power check cannot judge a placement, so each lever was judged first by
``scripts/stage_power.tcl``: the stage's database at TT on estimated wires,
with B1's or B2's activity matched by pin name (clock network cells left to
propagation), classed by the same script. On 1.2's final tile it read
11.889 mW against B1's 11.692.

Tile levers (L1 to L7)
----------------------

L1 built the clock tree of the released placement eight ways, each followed
by the stage's setup repair (estimates after the tree, standard cells):

===  ===================================  =========  ========  ===========
run  leaf driver, cluster                 clock mW   all mW    latency SS
===  ===================================  =========  ========  ===========
v0   BUFx12f LVT, 24 (released)           2.323      11.943    230 ps
v1   BUFx6f RVT everywhere, 16            2.008      11.646    286 ps
v2   BUFx4f RVT everywhere, 12            1.936      11.238    335 ps
v3   BUFx6f RVT everywhere, 24            1.832      11.083    263 ps
v4   BUFx6f LVT leaves, 24                1.806      11.422    219 ps
v5   BUFx6f RVT leaves, 24                1.940      11.558    239 ps
v6   BUFx4f LVT leaves, 16                1.855      11.478    234 ps
v7   BUFx6f RVT leaves, 16                2.064      11.696    223 ps
===  ===================================  =========  ========  ===========

Smaller drivers cut the tree's internal power; RVT and smaller clusters add
levels and latency. v4 keeps the tree's LVT upper levels and puts BUFx6f LVT
at the leaves: its registers' mean arrival is 200.5 ps at SS and 117.0 ps at
FF (205.0 and 124.2 ps for v0), sink slew 38.2 ps at SS. The "all" column
moves with the repair's choices behind the tree as much as with the tree,
which is why the clock figure decided.

L2 tried Vt recovery after hold repair on v4: the router's own power
recovery changed nothing (11.399 mW before and after), and our own
(``flow/common/vt_recovery.tcl``: a cell off the clock tree moves SLVT to
LVT to RVT where every path through it keeps the margin at SS) gave
11.399 to 10.948 mW at 20 ps. Its register downsizing broke setup (-2.7 ps)
and hold margin then; it now keeps a register's hold slack.

L3 placed the tile at 0.75 and 0.82 density instead of the released 0.68.
At 0.75 the placement needs 1,611 SLVT cells instead of 3,835, and the
estimate after the tree fell to 10.865 mW (0.82: 10.982 mW). Placement that
prices a vectorless power estimate gave 11.045 mW and was dropped.

L4 was the first routed lp tile: 11.031 mW in sign-off's power check. Setup
repair on the global routes, which aims past 0 for the wires to come, had
turned 4,048 cells SLVT again (396 before it, 4,444 after) on routes that met
by 4.1 ps. L5 repairs setup there only on a miss, runs Vt recovery again on
the routes, and leaves the cells on paths through the tile's pins as they are
(flat timing has up to 184 ps less slack on them than the tile alone; see
Boundary slack): 10.569 mW. L6 adds Vt recovery on sign-off's extraction in
the ECO, down to 10 ps, whose swapped cells keep their wires: 10.553 mW.
L7 tried two trees on that flow: upper levels of BUFx8 gave 10.616 mW (the
repair behind the tree spent more), and clusters of 30 sinks gave 10.510 mW
with the sink slew at 40.1 ps at SS and the mean arrival back at 205.1 ps at
SS and 123.6 ps at FF. Clusters of 30 went into the release.

Top levers (L8 to L14)
----------------------

L8 built the top's register tree of the lp tile's own cells (BUFx12f above,
BUFx6f at the leaves) and recovered Vt after hold repair at 25 ps. The top's
registers then tracked the tiles' within 2.1 ps at FF (-0.1 ps at SS), where
1.2's tree stage left 18.2 ps, but their mean arrival at FF came 8.1 ps
late against the published 251.7 ps, past the 5 ps that a drop-in allows.
The ECO's measured setup guard also found an ``adc_capture.beat_data`` input
0.7 ps short of its 10 ps behind a delay cell. The register tree kept the
released cells, and recovery at the top leaves the cells on paths through the
top's ports alone.

L9 repaired the top's nets to 80% of their slew limit instead of 55% and
stepped repair buffers down in size in the ECO, down to 15 ps on sign-off's
extraction: 10,546 cells resized and 12,179 nets routed again. The estimate
after the ECO read 13.669 mW of the top's own cells against 15.228 mW on 1.2's
ECO database, but two paths came out 0.9 ps short of setup at SS once
routed. L10 did the same at 25 ps: 12,973 nets routed again, and four paths
11.2 ps short. L11 moved the downsizing to the global routes, where the
ECO's repair on extracted wires follows it: 30,869 size steps, routed clean,
the ECO found no setup miss (worst 11.6 ps) and 77 hold misses. The guard
then stopped on delay cells stacked two deep, whose first cell drives the
second rather than an endpoint; the guard now reads the endpoint of the
chain. Sign-off's power check read 178.058 mW, 13.962 mW of it the top's own
cells (-7.9%), so 98.042 mW for the receiver, 0.18 mW over its goal. The
delivery's consumer check read ``fec_data`` 2.6 ps short of hold at FF.
Global routes read setup up to 100 ps worse than the extracted wires at the
top, so recovery on them had kept 2,096 SLVT cells back.

L12 adds Vt recovery in the ECO on the extracted wires, down to 10 ps (wires
kept), and pads the output ports below 30 ps of hold at FF, as the 1.125 GHz
grade does: 97.908 mW for the receiver. L13 takes that recovery down to the
ECO's own setup margin of 5 ps at both levels (the tile then read 10.508 mW
in T18): 97.886 mW, 0.026 mW over the goal, with 27,030 cells at the top, so
223,334 placed cells in the receiver against the goal of 218,434. The top's
repair had grown by 3,479 buffers against 1.2's, most of them setup repair's
``rebuffer`` cells on nets that electrical repair at 80% of the slew limit
had left long. L14 put the released margin of 55% back: 21,484 cells at the
top (217,788 in all) and 13.231 mW of its own cells, 97.295 mW for the
receiver, both goals met. L14's layout is release 1.6's top.

==========  ====================  ===================  ==============  =============
run         top's own cells (mW)  receiver (mW)        top cells       in all
==========  ====================  ===================  ==============  =============
B2 (1.2)    15.156                108.736              23,130          218,434
L11         13.962                98.042               --              --
L12         13.828                97.908               --              --
L13         13.822                97.886               27,030          223,334
L14         13.231                97.295               21,484          217,788
==========  ====================  ===================  ==============  =============

(L11 to L13 counted each tile at T17's or T18's power; the receiver figure is
the top's ``power_mw`` less eight times the tile's SRAM power, 10.002 mW.)

Boundary slack (P1)
-------------------

``make tile-budget`` now compares the tile's maximum budgets too: for each
pin of each tile at SS, the flat setup slack through the pin less the tile's
own setup slack with its budgets in use is what the top leaves unused of the
tile's budget (60% of the period on the top's side). On 1.2's layouts the
top takes more than that on 241 input pins (``coef_ffe``, ``wr_data``,
``coef_dfe``, ``rd_addr``, ``corr_sel`` and ``scan_in`` in func mode), up to
172 ps more on ``coef_ffe[71]``, where flat timing keeps 23.5 ps. The top
closes these paths against each pin's own requirement in the tile's views,
not against the budget, so a lever that spends a cell's slack beside such a
pin in the tile would break flat setup. The tile's Vt recovery therefore
leaves every cell on a path through its pins alone (1,187 cells), and flat
timing ran on each routed tile and top pair:

====  ================  ============  ============  ===============================
run   layouts           setup, SS     hold, FF      pins over the maximum budget
====  ================  ============  ============  ===============================
R9    1.2               +16.9 ps      +5.1 ps       241 (up to 172 ps, flat +23.5)
F12   T17 tile, L11     +8.8 ps       +5.1 ps       693 (up to 184 ps, flat +40.1)
F13   T18 tile, L13     +3.6 ps       +5.1 ps       1,135 (up to 219 ps, flat +5.2)
F14   T18 tile, L14     +3.6 ps       +5.0 ps       1,043 (up to 218 ps, flat +6.2)
====  ================  ============  ============  ===============================

(The R9 column of pins comes from the check run on 1.2's layouts, not from
R9 itself.) In 1.6 the top's own recovery spent the slack on its side of the
tile pins: ``coef_ffe`` paths keep 6.2 ps in flat timing, where 1.2 kept
23.5 ps. The worst flat path, 3.6 ps, lies inside a tile. The minimum
budgets the top guarantees on the 1.6 layouts are +38.6 ps for the
functional inputs and +8.5 ps for ``scan_in`` (20 ps and -11 ps in use), so
the tile's 12 ps hold margin and its budgets stand as they were.

Clock tracking (P4)
-------------------

The tiles' registers less the top's mean clock arrival (``make
layout-reports``, clock groups, on the final layouts):

=======  =========================  =========================
corner   1.2 (U12)                  1.6 (L14)
=======  =========================  =========================
SS       -14.9 to -2.4 ps           -25.5 to -8.0 ps
FF       +3.3 to +13.1 ps           -14.1 to +1.3 ps
=======  =========================  =========================

From SS to FF the gap moves by about 10 ps in 1.6 against 17 ps in 1.2: the
lp tile's tree holds more wire per leaf (clusters of 30) and its leaves stay
LVT, so it tracks the top's LVT tree better, at the price of a wider gap at
SS. The port registers stay within -9.8 to +4.1 ps of the top's mean at SS
(47 ps allowed). The register tree of the tile's own cells (L8) tracked
within 2.1 ps at both corners on its placement, but moved the port
registers' arrival 8.1 ps at FF.

Drop-in (P2)
------------

``make compare-dropin`` on the delivery: the abstract equals 1.5's (size
537.84 by 268.92 um, 647 of 647 pins equal in direction, use, shapes and
layers), but the mean clock arrival at the port registers does not:

======  =======  =========  =========  ===========
clock   corner   1.5        1.6        difference
======  =======  =========  =========  ===========
clk     SS       409.6 ps   390.35 ps  -19.25 ps
clk     FF       251.7 ps   248.40 ps  -3.30 ps
hclk    SS       188.4 ps   205.00 ps  +16.60 ps
hclk    FF       115.0 ps   124.05 ps  +9.05 ps
======  =======  =========  =========  ===========

On L13's layout the differences were +7.45, +2.75, -7.85 and -5.35 ps, and on
L8's the ``clk`` arrival at FF moved 8.1 ps. The top's trees are built again
on each placement, and the register tree's arrival moves by 10 to 20 ps with
it; the flow has no step that aims the trees at the published arrivals. So
1.6 is not a drop-in: the integration notes publish its arrivals, and ``make
compare-dropin`` fails in ``make signoff GRADE=lp``. ``make
compare-dropin-case`` fails on a pin moved 0.1 um and on a ``clk`` arrival
6 ps late, as it must.

Margins measured again
----------------------

The checks that rest on a margin of 1.2's layouts ran again on 1.6's. The
tile's views, written from the lp tile, read two ports more than 0.5 ps
optimistic at SS before their correction and none after it (``make
views-tile``); the top's views passed at every corner. The ECO's setup guard
is the measured one at the lp top (``hold_guard measured``), and ``make
check-guard-case`` runs in ``make signoff GRADE=lp``. The tile's minimum input
budgets are checked against the guarantee on the lp layouts (F14, above).

Hold buffers and placed cells (P5)
----------------------------------

Hold buffers by the class of the worst hold path through each (``make
layout-reports``, at FF), and by side at the top (``make power-classes``):

====================  ==========  ==========
class                 1.2         1.6
====================  ==========  ==========
tile: top to tile     411         441
tile: SRAM inputs     38          174
tile: scan shift      163         43
tile: other           17          5
tile, in all          629         663
top: ports            756         896
top: tile to top      47          230
top: scan shift       75          57
top, in all           878         1,183
receiver              5,910       6,487
====================  ==========  ==========

The tile's SRAMs now see the clock 46 ps ahead of its registers at SS and
26 ps at FF (57 and 33 ps in 1.2), so 136 more SRAM inputs need a delay cell;
the restitched scan chains on the new tree need 120 fewer. The top holds 183
more on paths from the tiles, whose registers now arrive earlier than the
top's at both corners, and 140 more at its ports, where the output ports are
padded to 30 ps at FF. The hold class is 0.214 mW of the tile and 0.452 mW of
the top, so the receiver pays 0.21 mW more for hold than 1.2 did, which the
power figure below includes. The trace of 1.2's extra hold padding (listed in
release 1.5) and of the compact top's extra repair buffers was not taken up:
the breakdown put hold at 1.7% and 2.5% of the two levels, and the repair
buffers were traced in 1.6's own top instead (L13 and L14).

Placed cells: 24,538 a tile (24,413 in 1.2) and 21,484 at the top (23,130),
217,788 in all against 218,434.

Breakdown after (T18, U19)
--------------------------

==========  ==============================  ==============================
class       tile: 1.2 / 1.6 (mW)            top: 1.2 / 1.6 (mW)
==========  ==============================  ==============================
clock       2.237 / 1.629 (310 / 304)       1.929 / 1.935 (515 / 587)
registers   5.515 / 5.146                   3.016 / 3.097
hold        0.196 / 0.214                   0.382 / 0.452
repair      0.148 / 0.168                   8.718 / 6.697
logic       3.597 / 3.351                   1.111 / 1.050
cells       11.692 / 10.508 (-10.1%)        15.156 / 13.231 (-12.7%)
==========  ==============================  ==============================

SLVT cells are 0.9% of the tile and 0.6% of the top (15.2% and 9.0% in 1.2),
and the leakage of the tile's standard cells at TT falls from 0.058 to 0.009 mW.
The tile's clock network has 304 cells and 6,551 um of routed wire (310 and
7,389 um in 1.2), the top's 587 and 19,468 um (515 and 19,102 um). The
receiver's standard cells take 8 x 10.508 + 13.231 = 97.295 mW, 10.5% below
1.2's 108.736 mW.

Worst setup by class at SS (``make layout-reports``): the tile's worst paths
are inside it, through long logic (+3.6 ps, 28.4 ps in 1.2's report); the
top's are inside the south strip (+4.8 ps, ``u_snap_link`` sums), where 1.2's
were the ``adc_data`` input paths (+16.8 ps). Vt recovery spent the margin
that each level's ECO keeps (5 ps).

Sign-off
--------

T17 signed off the lp tile with the ECO's Vt recovery at 10 ps (PASS, 28
checks, 10.510 mW of standard cells, +10.0 ps of setup). T18 signed off the release's
tile after Vt recovery down to 5 ps in the ECO: SIGNOFF PASS, 28 checks,
10.508 mW (goal 10.52 mW), +3.6 ps of setup at SS and +10.2 ps of hold at
FF, 24,538 placed cells, IR drop 0.41%, sink slew 28.5 ps at TT, recorded.
U18 ran on L13's top and was stopped before ``drc`` ended, once L14 had
shown that the receiver's goals failed on L13 (97.886 mW and 223,334 cells).
U19 signed off the release's top: SIGNOFF PASS, 30 checks, ``levels``
through T18, ``rebuilt`` against ``views_lp/``, ``goals`` with the receiver's
97.295 mW (goal 97.86 mW) and 217,788 placed cells (goal 218,434),
+4.8 ps of setup at SS, +5.0 ps of hold at FF, worst slew 0.307 ns at SS
(0.32 ns allowed), IR drop 1.86% (estimate, each tile at T18's 20.51 mW),
recorded. Excerpts: ``runs/excerpts/T17-*``, ``T18-*``, ``U18-*`` and
``U19-*``.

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
(``runs/excerpts/R17-signoff-lp.txt``).

Releases 1.2 to 1.5 were rebuilt on clean clones of commit 3af5146 with
empty build folders, without sign-off, since 1.6 changed flow scripts that
they share (every change is held behind a setting of the lp levels): R18
(``make final-tile views-tile final-top views-top handoff`` and ``make eco
handoff-eco``, 508 s at 6 threads) reproduced ``views/MANIFEST`` and
``views_eco1/MANIFEST`` byte for byte, R19 the same with ``GRADE=1125``
(513 s) ``views_1125/MANIFEST`` and ``views_1125_eco1/MANIFEST``, and R20
(``GRADE=compact``, 449 s) ``views_compact/MANIFEST``. The release commit
changed no flow file after 3af5146 but ``flow/top/grade_lp.tcl``, which only
the lp levels read.

DRC coverage (D2)
-----------------

The lp streams draw every SRAM pin 44 nm long. Their draws (``make drc-draws
DRAW_LEVEL=...``, each with its own folder, 3 threads each, one or two at a
time beside the other runs; seed 0 is the whole run's) and ``make
drc-coverage``:

==================  =====  =====================  ================  ===============
stream              draws  windows checked        drc time a draw   judged markers
==================  =====  =====================  ================  ===============
``rxdsp_tile_lp``   20     98 of 143 (68.5%)      402 to 476 s      none
``rxdsp_lp``        4      607 of 1,458 (41.6%)   2,726 to 2,862 s  none
==================  =====  =====================  ================  ===============

The tile's unchecked windows are 28 over the SRAMs and 17 among cells; the
top's are 660 over the tiles, 110 among cells and the rest over empty
channels and strips. The top got 4 of its 8 planned draws (seeds 0, 1, 2 and
7), since a top draw takes 45 to 48 minutes at 3 threads and the layouts and
sign-off runs took the cores. The 15 draws that the 1.5 and 1.4 top streams
still lack (5 each of ``rxdsp_eco1``, ``rxdsp_1125_eco1`` and
``rxdsp_compact``) were not run. Every marker lies in the stock rules that
sign-off does not judge. Per-draw tables: ``runs/excerpts/D2-coverage-*.txt``.
