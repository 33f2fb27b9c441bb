V1 to V5, T4, T5, U7 to U9, F2, F3, R1, R2: closure and release runs
=====================================================================

U6 left the top failing ``electrical`` on two clock-gate ``SE`` pins at the
far end of the ``scan_en`` tree (0.383 and 0.352 ns at SS, limit 0.32). The
tree had been grown by electrical repair, and its chains ran 30 buffers deep
with nets of up to 300 um.

V1 built both test control trees by script right after global placement:
leaves of at most 24 sinks within 40 um, branches of four, repeaters every
60 um, all kept from repair. Its global route still read 0.512 and 0.467 ns on
two clock gates. The gates' places showed why: the tree builder had moved
``u_snap_link.u_corr_sum.u_cg_tree.u_icg`` from (167, 19) to (301, 137) and a
read-back gate by more than 100 um, after their leaves were planned. The tree
stage now runs after the clock tree (``flow/top/test_tree.tcl``).

V2 is the flow with that stage, which also re-stitches the top's chains leaf by
leaf (1,826 changes of clock leaf along the chains before, 372 after), and
without hold repair on global routes. A session on the post-tree database
showed why that repair was dropped: the same read-back path read +17.0 ps of
hold at FF on placement estimates and -41.3 ps on global routes, because the
global-route estimate put the capturing clock 65 ps later (one leaf net alone
took 65 ps for 33). Repair there had padded about 800 paths from the tiles
with 4,000 buffers. V2 ended with setup +46.0 ps and hold +10.0 ps in the
flow's extraction and nothing for the ECO to do.

==============================  ==============  ==============
figure (final layout)           U6              V2 and U8
==============================  ==============  ==============
setup slack, SS, sign-off       +15.5 ps        +47.0 ps
hold slack, FF, sign-off        +10.2 ps        +2.5 ps
worst slew, sign-off            0.383 ns        0.220 ns
top's hold buffers              5,264           2,186
hold buffers on scan shift      1,111           75
top's placed cells              28,024          22,498
whole design, placed            231,216         225,690
==============================  ==============  ==============

The counts come from ``make layout-reports`` (``hold_buffers_rxdsp_FF.txt``,
``placed_cells.txt``). The top's own cells fell by 5,526, of which 3,078 hold
buffers and 3,250 repair buffers, against 576 more cells of rebuilt logic and
clock tree.

T4 is the tile's whole sign-off with the ``[[retimed]]`` entry taken out,
because nothing is retimed. Its ``rtl`` check fails the nine FFE outputs
behind ``u_ffe.cs_s_q[3][16]``, which sign-off's reading of the RTL keeps as a
register under the name ``u_ffe.cs_s_q[16]``. A SAT run on the RTL shows that
bit 16 of every carry-save sum takes both values (``make check-ffe-bit``), so
the register is not redundant, and the fault is the command's. It stands in
``signoff/pending`` as a ``tool:`` row, and T4 ends in SIGNOFF OPEN with 27
checks passed and its figures equal to T3's.

U7, the top's whole sign-off on V2, passed ``electrical`` (worst slew
0.220 ns) and failed ``slack``: hold at FF by 1.9 ps on two paths from tile 6
to read-back registers, which the flow read at +11.9 ps. In the same session
with each SPEF, the capturing clock arrived 15 ps later with sign-off's; its
four longest wires took 19 to 35% longer. Sign-off extracts in OpenROAD from
the DEF, and the flow's place-and-route tool extracts on its own. V3 tried to
cover the difference with a hold target of 20 ps in the ECO, and V4 with a late
derate of 1.30 on clock wires. Both padded every class of path, ports and scan
shift too, not only the ones that the extraction reads differently: V3 added
3,039 HB cells for 533 endpoints (3,499 buffers before the HB cells were freed
for it) and left 2 electrical misses, and V4 added 2,900 for 458 endpoints,
lost 40 ps of setup and broke 16 electrical limits. Neither was kept.

The ECO stage now extracts its input and its result in OpenROAD from the DEF,
as sign-off does (``scripts/extract_def.tcl``), and reads -3.1 ps on the path
that sign-off had read at -3.1 ps on the same database. On those wires the
top's trunk balance picks ``BUFx4_ASAP7_75t_R`` for ``clk_balance21408``,
which moves the tiles' clock 5.5 ps later at FF and puts both paths at
+2.5 ps. The ECO then finds nothing to repair, reroutes the balance buffer's
two nets with no violation, and its second count finds nothing left. U8 is
the whole sign-off of that layout, with ``--record``: 29 checks pass, and
``levels`` is open only because T4 is.

F2 is ``make flat-timing`` on U8's layout, still on the flow's own extraction:
the DFE loop had +359.9 ps at SS in each tile and the whole design +5.5 ps of
hold at FF. Moved to sign-off's extraction, flat timing read the read-back
paths from tile 6 at +1.6 ps, about 1 ps worse than the top alone. V5 gave the
top's ECO a hold floor of 5 ps. The tool's hold repair, asked for that margin,
padded 1,747 paths to mend the four that were under it, so the ECO now puts one
``HB1xp67`` ahead of each such endpoint: four cells, ten nets rerouted, hold
+5.8 ps and setup +44.2 ps in its second count. The top's views, the
delivered SPEF files and flat timing now read sign-off's extraction too. F3 is
flat timing of that layout: the DFE loop has +368.5 ps at SS in each of the
eight tiles, the whole design +25.8 ps of setup at SS (inside a tile) and
+3.1 ps of hold at FF, and the worst hold path across a tile's edge +5.2 ps.

T5 and U9 are the whole sign-offs of that layout (commit cbea34b), U9 with
``--record``. R1 and R2 are the ``--release`` runs. A release allows nothing
open, so the ``tool:`` row fails R1's ``rtl`` check and, through ``levels``,
R2.

A first ``make signoff`` on a clean clone of c61e3dc rebuilt both levels and a
delivery equal to the committed manifest in every file but the two SPEF files,
which differed only in the date that OpenROAD's writer stamps; that line is now
blanked (commit d523420). R3 and R4 are ``make signoff SIGNOFF_FLAGS=--release``
on a clean clone of d523420 with an empty build folder, in 35 minutes at 6
threads. The delivery matched ``views/MANIFEST`` byte for byte, ``rebuilt``
and ``record`` passed at both levels, the top's slacks came out equal to U9's
(+47.0 and +5.8 ps), scan shift, the four-state check, flat timing and the
layout checks passed, and both verdicts are FAIL on the ``tool:`` row alone
(the lock check is not applicable outside the project's home). U8's report ended:

::

    PASS  electrical   13 of 13 items passed, 110 s
    PASS  slack        36 of 36 items passed, 111 s
    PASS  drc          3 of 3 items passed, 944 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN rxdsp (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record

The ECO's second count was seen to fail once on a layout with something left:
run in check mode on the routed top before the ECO, it stopped with "4 misses
and 1 edits left". ``scripts/test_trees.tcl`` stops with "scan_en has no tree
of its own" on U6's layout, whose tree repair had built.

Findings of the review
----------------------

A, clock skew and the tile offset. ``clock_groups_SS.txt`` and ``_FF.txt`` of
``make layout-reports`` give each register group's arrival. In U6 the skew of
the top's ``clk`` registers was 57.3 ps at SS, set by ``u_snap_link`` (spread
48.5 ps, up to 439.6 against a mean of 394.8), ``u_readback`` (30.3) and
``u_feeder`` (30.0), and the port registers spread from -9.3 to +22.8 ps. On
the final layout the skew is 51.1 ps at SS and 50.9 at FF, ``u_snap_link``
spreads 21.3 ps and ``u_readback`` 23.5, a few ``u_feeder`` registers are the
latest (spread 45.4), and the port registers lie within -6.3 to +3.8 ps at SS
and -8.3 to +5.0 at FF. The tiles' registers less the top's mean went from
-19.6 to +0.8 ps at SS and -3.8 to +12.8 at FF (U6, pin plus view insertion)
to -1.0 to +19.9 at SS and -17.2 to -0.1 at FF: the ECO's balance moved the
mean gap from -13.0 and -14.6 ps to +9.4 and -8.7, the least that one buffer
reaches over both corners. The 21 ps spread between the tiles' pins comes
from the routed trunk (section Clock of the layout notes) and is not removed.

B, hold buffers by path class, from ``hold_buffers_*_FF.txt``:

=================  ==========  ==========
class              U6          final
=================  ==========  ==========
top: tile to top   3,221       1,418
top: ports         915         697
top: scan shift    1,111       75
top: other         17          0
top: top to tile   0           0
top: crossings     0           0
tile: SRAM inputs  701         701
tile: top to tile  590         590
tile: scan shift   524         524
=================  ==========  ==========

The top's fell from 5,264 to 2,190 with the chains stitched by leaf and no
hold repair on global routes. The tile was not laid out again: its 590 input
hold buffers come from its own budget (minimum input delay 0 at the mean
arrival), which flat timing of the chip shows to be unneeded, and its scan
links are stitched by location as the top's were. Placed cells went from
231,216 to 225,694 against the plan's 205,000.

C, the five worst setup paths at SS (``worst_paths_*_SS.txt``). The top's
worst is +47.0 ps in sign-off on the ``adc_data`` inputs in the south strip,
limited by the hold buffers that the ports' minimum delay of 0 asks for
(about 165 ps of wire and buffers); the flow reads its worst at +44.2 ps in
``u_timing_recovery`` (depth 21, logic-bound). U6's five worst ran from the
feeder to tile 7's ``wr_data`` across 366 um and were wire-bound; they now
have more than 170 ps. The tile's five worst (+25.8 to +35.8 ps in the flow)
are all in the demapper's pair logic at depth 19 to 22, bound by logic, and
lie in the middle of the tile.

D, the ``[[retimed]]`` entry: nothing is retimed and the bit is not constant
(T4 above), so the entry went and a ``tool:`` row stands.

E, mutants: the five named survivors came from earlier mutant draws; no legal
stimulus reaches any of them (README, Known weaknesses). The bench now reads
every snapshot register right after each reset and holds beats off for 8
cycles after a compute reset; a copy of the RTL whose compute reset clears
``CORR`` fails it.

F, static drop per net (``ir_drop.txt``): the top 1.93% on VDD and 1.97% on
VSS against 2%, the tile 0.41% and 0.46% against 1% (U9, T5). Neither grid
changed.

Not checked in full: sign-off's DRC reads 292 of the top's 1,458 windows in a
run (36 of the tile's 143), drawn at random, so each run covers a different
fifth of the die. It does not judge 472,452 markers in 16 rules that stock
ASAP7 blocks break too (12,361 in 11 rules in the tile).

The 1.0 top in figures
----------------------

The flow's own timing of the final top at each stage (ps):

==============  ==================  =================  ==============================
stage           setup WNS at SS     hold WNS at FF     timed with
==============  ==================  =================  ==============================
place           -51.5                                  ideal clocks, before the tree
post_cts        40.2                10.6               estimated wires
global_route    30.6                -30.0              global routes, hold left
route           46.1                10.0               the flow's extraction
final           46.0                10.0               the flow's extraction
==============  ==================  =================  ==============================

Placement, timed with ideal clocks before the tree and its repair, missed by
51.5 ps (TNS -92.7 ps). Global routes read hold 30 ps short at FF, the
estimate that is no longer repaired, and the routed layout was back at
+10.0 ps. The final layout held 22,502 cells of the top's own besides fill and
taps, among them 2,190 hold buffers and 7,849 buffers of the electrical and
setup repairs.

The tile pins of that layout spread by 21 ps at SS (265.5 to 286.4 ps; 149.8
to 166.9 ps at FF). The trunk's 269 um balance net reached
``clk_trunk_lead0`` later than ``lead1``, and the south rows' nets were longer
(162 and 173 um) than the north rows' (134 um), so tiles 0 and 1 were latest
and tiles 6 and 7 earliest.

The test control trees on sign-off's extraction at SS, against the 320 ps
limit (``test_trees_SS.txt``):

=========  =====  ====  ==================  =====================  ==================
tree       depth  nets  longest net (um)    worst at a buffer      worst at a sink
=========  =====  ====  ==================  =====================  ==================
scan_en    19     602   167                 138.7 ps               80.0 ps
test_mode  16     55    234                 139.6 ps               10.0 ps
=========  =====  ====  ==================  =====================  ==================

The worst sink of ``scan_en`` was a read-back register's ``SE`` pin, and the
clock gates that missed the limit in U6 read under 75 ps.

Flat timing F3, in ps, gave the DFE loop 368.5 at SS and 650.2 at FF (func
mode) in each of the eight tiles, and over the whole design:

======  ============  ============  ===============================
mode    setup, SS     hold, FF      worst across a tile's edge
======  ============  ============  ===============================
func    25.8          3.1           176.2 setup, 5.2 hold
shift   695.5         3.1           8393.6 setup, 5.2 hold
======  ============  ============  ===============================

The worst setup path lay inside a tile, in the demapper, and the worst hold
path (+3.1 ps) did not cross a tile's edge. The worst setup path across an
edge ran from a tile's ``rd_data`` to the read-back, and the worst hold path
from ``scan_in`` to a tile's first scan flop. U9's static drop was 1.93% on
VDD (13.5 mV, at the load point of tile 1) and 1.97% on VSS (13.8 mV, at tile
3), with 189.3 mW at TT in all.
