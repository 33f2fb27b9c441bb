T15 to R16: release 1.5, the SRAM pin ECO of the released grades
================================================================

The compact top's first sign-off (U14) failed ``drc`` on 128 markers of
M4.W.5 at the input SRAM's east edge in two tiles: the stream draws
``fakeram7_64x256`` from its LEF, whose pins are 36 nm long, and the 32 read
bits that the tile leaves open stay 36 nm stubs under M4's 44 nm. Every tile
of the 1.2 and 1.3 streams holds them. Their sign-off runs did not see them,
since ``drc`` checks 36 of the tile's 143 windows and 292 of the top's 1,458,
and the windows over the SRAMs come late in its draw. Release 1.5 corrects
both grades by a metal-only ECO on their released databases (``eco/``).

The ECO
-------

The ECO stage writes each released final database again as the ECO level's
own, with its DEF, and streams the tile and the top as the releases did, with
every SRAM pin drawn 44 nm long into the SRAM. Nothing is edited: the DEF
files are byte for byte the releases'. Sign-off's ``[frozen]`` check first
failed to read the released database as its start ("incompatible database
schema revision 0.139 > 0.129"), and with the released DEF as its start it
refused to run ("frozen.start is the final layout itself"), because the two
DEF files are equal. The start is now the released database as the sign-off
command's OpenROAD writes it from the DEF (``eco/start_db.tcl``), and the
final layout is the ECO's DEF.

``make compare-streams`` compares each ECO stream with the released stream of
its level, cell by cell and shape by shape. At all four levels the only
difference is in ``fakeram7_64x256`` on M4 (40/0): 521 pin shapes replaced,
each grown to 44 nm, and every changed shape lies at a pin.

=====================  ==================  ===============  ===============
level                  changed cell        layer            removed, added
=====================  ==================  ===============  ===============
rxdsp_tile_eco1        fakeram7_64x256     M4 (40/0)        521, 521
rxdsp_eco1             fakeram7_64x256     M4 (40/0)        521, 521
rxdsp_tile_1125_eco1   fakeram7_64x256     M4 (40/0)        521, 521
rxdsp_1125_eco1        fakeram7_64x256     M4 (40/0)        521, 521
=====================  ==================  ===============  ===============

The 521 are the SRAM's signal pins, every one drawn 36 by 24 nm, used or not;
its two supply pins are wider and stay as they were. The top
holds the tile's cell hierarchy, so the SRAM cell is the same one there.
``make compare-streams-case`` adds one M4 box to the ECO tile's stream, and the
comparison fails on it ("cell rxdsp_tile layer 40/0: 0 shapes removed and 1
added"). An earlier version of the script compared instances with their cell
indices, which differ between two streams of the same tree; the case showed it
and the instances are now compared by name, placement and array.

Sign-off of the ECO levels
--------------------------

T15 (``rxdsp_tile_eco1``), T16 (``rxdsp_tile_1125_eco1``), U16
(``rxdsp_eco1``) and U17 (``rxdsp_1125_eco1``) are the levels' first whole
runs, recorded. ``frozen`` finds no change in 26 items (netlist, placement,
base layers, pins, every routing layer) and gives cells added, removed,
resized and moved and nets rerouted as 0, which the goals bound at 0. Every
figure equals the released level's run.

=====================  ===  ======  ==========  =========  ==========  ======  ============
level                  run  checks  setup (SS)  hold (FF)  power (TT)  IR      released run
=====================  ===  ======  ==========  =========  ==========  ======  ============
rxdsp_tile_eco1        T15  29      +38.73 ps   +11.18 ps  21.69 mW    0.46%   T8
rxdsp_eco1             U16  31      +16.86 ps   +5.16 ps   188.76 mW   1.97%   U12
rxdsp_tile_1125_eco1   T16  29      +30.52 ps   +1.03 ps   22.14 mW    0.48%   T10
rxdsp_1125_eco1        U17  31      +6.47 ps    +2.96 ps   193.05 mW   1.57%   U13
=====================  ===  ======  ==========  =========  ==========  ======  ============

Power and IR drop are estimates, as in the releases (the SRAMs are counted
twice). U16 and U17 passed ``levels`` through T15 and T16 by their reports,
``rebuilt`` against ``views_eco1/`` and ``views_1125_eco1/``, and ``goals``
with the outline limits and the four ECO bounds (``excerpts/T15-...`` to
``excerpts/U17-...``). T15 and T16 ran at 6 threads and U16 and U17 at 8,
with draws beside them.

The stub windows
----------------

At the same seed ``drc`` draws the same windows for an ECO level as for its
released level, and the whole runs' draws (seed 0) hold no stub window. Trial
draws, stopped once the windows were cut and located from the streams that
the check wrote, found seeds whose draw holds one: 149 for the 1.2 tile (the
12th seed tried; coverage seed 2 holds it too), 282 for the 1.3 tile (the 49th
tried), 304 for the 1.2 top (of 301 to 304) and 401 for the 1.3 top (the
first tried). ``make stub-windows`` then runs ``drc`` at that seed on the
released and the ECO stream of each level and holds the first to M4.W.5 markers in the stub
window and the second to no judged marker.

===  ======================  ====  ===============================  ===============================  =========================
run  levels                  seed  stub windows in the draw         released stream (M4.W.5)         ECO stream
===  ======================  ====  ===============================  ===============================  =========================
W1   rxdsp_tile(_eco1)       149   (3, 1)                           64 in (3, 1); FAIL, 529 s        PASS, 429 s
W2   rxdsp(_eco1)            304   (31, 15), (44, 4)                128 (64 in each); FAIL, 3,287 s  PASS, 3,102 s
W3   rxdsp_tile_1125(_eco1)  282   (3, 1)                           64 in (3, 1); FAIL, 497 s        PASS, 514 s
W4   rxdsp_1125(_eco1)       401   (17, 4)                          96: 64 in (17, 4), 32 in         PASS, 3,032 s
                                                                    (17, 11); FAIL, 3,294 s
===  ======================  ====  ===============================  ===============================  =========================

Windows are given as column and line of the die's 10 um grid (the tile's 13 x
11, the top's 54 x 27). Every marker lies on the SRAM's east edge, at
x = 34.33 um in the tile: at y = 13.0 to 14.5 um over the input SRAM's unused
read pins, and in W4 also at y = 85.3 to 86.0 um over pins of the output SRAM
that the tile leaves open, a site that U14's markers did not include.
The ECO draws every pin 44 nm long, both SRAMs' alike, and its stream shows no
judged marker in any window of the four draws. The times are those of the
``drc`` check at 3 threads, with other runs beside it.

``make stub-windows-case`` shows the comparison failing when the draw called
released shows no marker.

DRC coverage
------------

Each draw is ``signoff run --only drc --seed N -j 3`` with its own folder
(``make drc-draws``); ``make drc-coverage`` takes the windows that each draw
cut, from the streams it wrote, and joins them with the whole run's (seed 0)
and the stub draws'. The check cuts every shape that touches a window grown by
0.6 um, and adds the nearest tap, so each window is found as the one whose
grown outline holds all of a stream's small shapes (vias, cell outlines,
short wires) but the tap's. The first locator took the middle of those shapes
and could not decide some top windows, and a faster one in region calls passed
every shape as small and failed on four compact tile draws. The locator kept
agrees with the first on all 250 windows of U15. U14's markers lie in windows
(16, 4) and (41, 4), and the locator finds both in U15's draw at the same
seed.

========================  =====  ============  ==================  =====================================================  ===================  ==============
level                     draws  seeds         windows checked     unchecked windows                                      drc time, 3 threads  judged markers
========================  =====  ============  ==================  =====================================================  ===================  ==============
``rxdsp_tile_eco1``       22     0 to 20, 149  101 of 143 (71%)    28 over the SRAMs, 14 among cells                      360 to 644 s         none
``rxdsp_eco1``            3      0, 1, 304     511 of 1,458 (35%)  727 over the tiles, 132 among cells, 88 with no cell   3,070 to 3,102 s     none
``rxdsp_tile_1125_eco1``  22     0 to 20, 282  104 of 143 (73%)    26 over the SRAMs, 13 among cells                      380 to 599 s         none
``rxdsp_1125_eco1``       3      0, 1, 401     510 of 1,458 (35%)  732 over the tiles, 127 among cells, 89 with no cell   3,032 to 3,058 s     none
``rxdsp_tile_compact``    21     0 to 20       88 of 110 (80%)     22 over the SRAMs                                      353 to 675 s         none
``rxdsp_compact``         3      0 to 2        439 of 1,250 (35%)  554 over the tiles, 130 with no cell, 127 among cells  2,863 to 2,888 s     none
========================  =====  ============  ==================  =====================================================  ===================  ==============

The whole runs (seed 0) and the ECO streams' stub draws count among the
draws; the ``drc`` times are the check's own at 3 threads, with other runs
beside it. Each level's table, with every draw's new windows and markers by
rule, is in ``excerpts/D1-coverage-LEVEL.txt``. Every draw found only markers
of rules that stock blocks break too (in the tiles LIG.LISD.S.7, LIG.S.4-5,
M1.S.2, M4.S.3 to M4.S.5, M5.S.5, V0.S.1 and the V2, V4 and V5 AUX rules, at
the tops also GATE.S.1, M5.W.2, V1.S.4 and the V6 and V7 AUX rules), which
``drc`` notes and does not judge. No draw found a judged marker, so no level
got more draws for a new rule.

The draw favours windows with more signal wires. The 1.0625 GHz ECO tile's
draws added 25 new windows in the second draw and none to three a draw after
the fifth, and the windows left are over the SRAMs or among cells. Both
stub windows of each ECO tile, (3, 1) at the input SRAM and (3, 9) at the
output SRAM, were checked clean. At the tops most unchecked windows lie over
the tiles, whose own streams were drawn as tiles, with 930 to 1,936
top-level cells at their edges; the rest lie among the top's cells in the
strips and channels or hold no cell.

Release runs
------------

R15 is ``make signoff SIGNOFF_FLAGS=--release THREADS=6 SIGNOFF_JOBS=6`` on
a clean clone of commit 647f75a with an empty HOME and build folder, 68
minutes. It rebuilt release 1.2's tile and top from synthesis, and their
delivery matched ``views/MANIFEST`` byte for byte. The ECO then wrote both
databases and streams, and both ECO levels passed ``signoff run --release``
(the tile 29 checks, the top 31, ``record``, ``rebuilt``, ``levels`` and
``frozen`` among them; ``lock`` is not applicable without the locked set
beside the clone). The stream comparison and its failing case, the 1.5
delivery (equal to ``views_eco1/MANIFEST``, differing from 1.2's in the GDS
alone) and its failing case, flat timing (+16.9 ps setup at SS, +5.1 ps hold
at FF, the DFE loop +411.6 ps in every tile), ``make tile-budget`` (least
+25.8 / -2.9 ps against 20 / -11 ps), scan shift through 4 tile and 36 top
chains, the four-state check, the layout checks with their failing cases and
the register-name check passed (``excerpts/R15-signoff-eco.txt``).

R16 is the same with ``GRADE=1125`` on a clean clone of commit 8d3bb55 (the
release commit, whose files differ from 647f75a's only in U17's record), 69
minutes. Release 1.3's levels rebuilt to ``views_1125/MANIFEST`` byte for
byte, both ECO levels passed ``signoff run --release`` (29 and 31 checks), and
every project check passed: flat timing +6.4 ps setup at SS and +3.1 ps hold
at FF, the DFE loop +311.1 ps in every tile, ``make tile-budget`` least +33.5
/ -2.4 ps against 20 / -11 ps, the delivery equal to
``views_1125_eco1/MANIFEST`` and to 1.3's but for the GDS
(``excerpts/R16-signoff-eco-1125.txt``). The R13 and R14 rebuilds of release
1.4 are thereby repeated inside R15 and R16 on the 1.5 files.

Not run or not checked
----------------------

* The coverage draws fall short of the plan's count: the three tile streams got 22, 22 and 21 draws against 20 (each level's whole run and stub draw among them), but the three top streams only 3 each against 8. A top draw
  took 50 to 55 minutes at 3 threads with other runs beside it, so 24 top
  draws would take about 20 hours of such runs. The top windows left unchecked
  lie mostly over the tiles, whose own streams were drawn as tiles; the
  top-level cells under them (about 3,600) and the channels were not all
  reached.
* ``drc`` stays a sampled check. No draw found a judged marker on an ECO or
  compact stream, and no draw found a rule other than M4.W.5 on a released
  stream, so no level was given further draws for a new rule.
* The released streams were drawn only at the stub seeds (W1 to W4) and in
  their release runs; the coverage draws ran on the ECO streams, which differ
  from them only in the SRAM pins.
* R15 and R16 ran while other draws and runs used the machine, so their times
  are not those of an idle machine; the tile sign-off of R15 ran beside U17.
* The ``drc`` times in the coverage tables are the check's own; a draw's
  wall time is missing where a draw's summary was taken again after the
  locator was corrected (compact tile seeds 17 to 20, ECO tile seeds 3 and
  14, 1.3 ECO tile seed 2).
