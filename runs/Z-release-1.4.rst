T11 to R14: release 1.4, the compact derivative
===============================================

Release 1.4 hardens the released RTL at 941 ps a third time, as the levels
``rxdsp_tile_compact`` and ``rxdsp_compact`` (``GRADE=compact``), in outlines
sized for 65% of the tile's standard-cell rows. Budgets, modes, layers and
limits are release 1.2's. Releases 1.2 and 1.3 stay as delivered.

Tile
----

The synthesized netlist is release 1.2's (22,823 cells at 941 ps). The
floorplan (1,968 sites by 328 rows, 108.432 x 90.72 um) reads 0.737 of the
core and 0.656 of the standard-cell rows at the start, against 0.599 and 0.473
for the released outline, and ``make check-cases GRADE=compact`` sees the
check fail when the derivative's settings meet the released outline. The
output SRAM takes the north-east corner, facing west. Placed before the tree,
with scan, clock gates, OCV and uncertainty, the tile read +25.7 ps of setup
at SS. Global route started with 753 tracks of overflow on 331 gcell edges and
ended with none, and +14.3 ps of setup, +12.1 ps of hold. The congestion map
(``runs/images/rxdsp_tile_compact_congestion.png``) peaks at the two SRAM pin
faces, with one gcell at 100% and none over. Detailed routing ended with no
violation, and the ECO took three buffers and four resizes for 43 slew misses.

T11 (tile, whole sign-off, working tree just before commit d7cffc1):
SIGNOFF PASS, +23.0 ps of setup at SS, +8.7 ps of hold at FF, 21.61 mW,
0.61% of drop (``excerpts/T11-...``).

Hold buffers: the trace on 1.2's and 1.3's tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's tile held 199 hold buffers against 1.2's 629. Both releases
place them in the hold stage and again in the hold repair at global route, at
FF with a 12 ps margin, and about half are port buffers resized into HB cells.
Replayed from the hold stage's databases, the two give exactly 629 and 199.

=============  ===============  ===============  ==========================================
class          1.2 (hold + GR)  1.3 (hold + GR)  cause
=============  ===============  ===============  ==========================================
tile inputs    411 (149 + 262)  175 (95 + 80)    port registers clocked 2.1 ps later in 1.2
                                                 against the budget's reference, on slacks
                                                 bunched at the 12 ps margin
scan shift     163 (103 + 60)   23 (13 + 10)     1.2's placement repair made 443 more scan
                                                 flops SLVT (510), whose clock-to-output
                                                 breaks links within one clock branch
SRAM inputs    38 (8 + 30)      0                the SRAMs clocked 7.9 ps earlier in 1.3
other          17 (3 + 14)      1                padding at global route on 12 to 21 ps
=============  ===============  ===============  ==========================================

The 1.2 netlist started placement 9.4 ps short of setup, so placement's repair
resized 8,594 cells (6,957 to a faster Vt). The 1.3 netlist, synthesized at
888 ps, placed with +10.5 ps and 22 resizes. Of 1.2's 98 shift links under the
margin before the hold stage, 67 are links within one branch, and every one is
launched by an SLVT flop (median data delay 25.7 ps against 38.0 ps for all
links). Giving 1.2's port endpoints 1.3's capture arrivals leaves 86 under the
margin instead of 149, while 1.3's data delays leave 146. Not traced: why the
repair at global route padded 1.2's endpoints well past its margin, and why
1.2's port registers sit 2.1 ps later.

The derivative uses the second cause. Its tile is 1.2's netlist, and
placement's repair made 487 scan flops SLVT again (T11's tile: 373 hold
buffers, 113 of them on scan shift). The hold stage now puts each back to LVT
where every path into and out of it keeps 30 ps of setup at SS: 469 went back
and 18 stayed. The tile then held 301 hold buffers, 40 on scan shift and 261
on its inputs, and its setup rose to +34.2 ps.

T12 (same tile, working tree just before commit 9121e5e): SIGNOFF PASS,
+34.2 / +10.6 ps, 21.49 mW. A second sign-off of the same tile, started by
mistake, wrote into T12's folder while it ran, so T13 repeated it alone on
the same layout with the same figures.

Top
---

The top's outline follows from the tile: 498.96 x 249.48 um, tiles from
x = 15.12 um at 120.096 um steps. Placed with the 1.125 GHz grade's M8 and M9
widths, it read +31.6 ps of setup at SS before the tree.

Grid study I1 (``make grid-study GRADE=compact``, working tree just before
commit 9121e5e, on the first compact top's routes; sign-off's ``power`` and
``ir`` alone, tiles at 21.61 mW, 187.7 to 188.0 mW in all):

=======================================================  =======  =======  ============================
variant                                                  VDD      VSS      worst tile, best tile (mV)
=======================================================  =======  =======  ============================
v1: 1.3's M8/M9, M7 VDD on the tiles' centre lines       1.57%    1.79%    12.5 (u_tile2), 8.1 (u_tile4)
v2: v1, M7 VDD and VSS 0.4 um either side of the lines   1.69%    1.67%    11.8, 7.2
v3: v1, M7 at half the pitch                             1.37%    1.52%    10.6, 5.6
v4: v2, M9 at 20.016 um with a pair astride each line    1.23%    1.21%    8.6, 6.4
=======================================================  =======  =======  ============================

Sign-off loads each tile at its centre, so the drop rests on the straps
nearest that point. In v1 the tile with a bump column over it (``u_tile0``)
read 9.2 mV on VSS and the one 23 um from a column 12.5 mV. v4 is kept; it
takes no M7 track from signals, where v3 would take twice as many. A fifth
variant with M8 astride the centre lines was not run: its bump rows broke the
27 um clearance.

The top with v4's grid and the measured ECO guard placed at +79.0 ps of setup
before the tree and routed with no violation.
Its ECO put 62 delay cells on read-back and snapshot endpoints from the tiles,
each with over 640 ps of setup, and the guard read their cost as 28.5 to
39.9 ps. (A first build of this top timed the estimate after the cells were
in and read every cost as 0; the guard times it before them since commit
9121e5e.) Flat timing on these layouts: +16.4 ps of setup at SS and +5.1 ps of
hold at FF in both modes, the DFE loop +439.2 ps at SS in every tile (F11).

U14 (top, whole sign-off, files of commit 9121e5e): SIGNOFF FAIL on ``drc``
alone. 128 markers of M4.W.5 (a shape of M4 under 44 nm) stood at the input
SRAM's east edge in ``u_tile1`` and ``u_tile3``, tile coordinates (34.33, 12.96
to 14.45). The SRAM is drawn from its LEF, and a pin that no route reaches
stays a 36 nm stub: the 32 read bits of the input SRAM that the tile leaves
open. Released 1.2's and 1.3's tiles hold the same stubs, which their sampled
``drc`` windows did not reach. The compact tile's stream now draws each pin
44 nm long, into the SRAM (``merge_gds.py --pin-length``). The released
streams stay as delivered. Setup +16.0 ps, hold +5.0 ps, 186.6 mW, the rest
passed (``excerpts/U14-...``).

T14 (tile, commit db08e49): SIGNOFF PASS, +34.2 / +10.6 ps, 21.49 mW, 0.61%.
U15 (top, commit db08e49): SIGNOFF PASS, 30 checks, ``levels`` through T14.
Setup +16.0 ps at SS (the reset synchronizer to a read-back clock gate in the
row channel), hold +5.0 ps at FF, 186.6 mW, drop 1.23% (VDD, ``u_tile1``) and
1.20% (VSS), worst slew 0.28 ns (``u_tile5/wr_data[136]``), port registers
within 11.4 ps of the mean (``excerpts/U15-...``).

The ECO's setup guard
---------------------

On 1.3's routed top, the two ``adc_data`` inputs that lost more setup than
the guard allowed had 70.9 and 70.5 ps of setup before the ECO and 6.6 and
6.9 ps after. Of the 69.3 ps lost on the rising edge of ``adc_data[162]``,
52.5 ps was the HB1 cell, 7.2 ps its driver loaded by the longer wire, 8.7 ps
the register's setup time under the slower slew and 1.1 ps the wires' RC.
Legalization, with every old cell locked, put both cells about 10 um from
their loads, which doubled their cost (about 32 ps beside the register). The
ECO's own timing also read the cost short, since the extracted wires read
again afterwards gave the driver nets their old short values.

The guard now measures the cost instead: every endpoint's setup on estimated
wires before the cells and after they are legalized, taken from its setup on
the extracted wires. A cell that would leave under 10 ps becomes the fast
cell, and is taken out again where that is still too slow and hold stands
without it. Run as a trial on 1.3's routed top with the fixed guard switched
off, it read 63.9 ps for ``adc_data[162]`` and 71.1 ps for ``adc_data[165]``,
made both the fast cell (19.8 and 18.4 ps left), and took three cells out.
The ECO's counts now list every endpoint behind a delay cell with its
extracted setup and fail below 10 ps; ``make check-guard-case`` sees that
count fail with the bound at 1,000 ps. On the compact top no endpoint behind
a delay cell came near the bound (the least over 640 ps).

Results
-------

=====================================  ======================  ======================
figure                                 1.0625 GHz (1.2)        compact (1.4)
=====================================  ======================  ======================
tile die, top die                      12,063, 144,637 um2     9,837, 124,481 um2
tile setup at SS, hold at FF           +38.7, +11.2 ps (T8)    +34.2, +10.6 ps (T14)
top setup at SS, hold at FF            +16.9, +5.1 ps (U12)    +16.0, +5.0 ps (U15)
flat timing, both modes                +16.9 / +5.1 ps (R9)    +16.4 / +5.1 ps (F11)
DFE loop, every tile, SS               +411.6 ps               +439.2 ps (F11)
``adc_data``, consumer check           --                      +46.1 setup SS,
                                                               +20.6 hold FF
``fec_data``, consumer check           --                      +195.8 setup SS,
                                                               +9.9 hold FF
static drop, tile and top              0.46%, 1.97%            0.61%, 1.23% (21.49 mW
                                                               a tile)
power at TT, tile and in all           21.70, 188.8 mW         21.49, 186.6 mW
standard-cell density of the rows      48.2%                   66.9%
SLVT share, tile and top               15.2%, 9.0%             13.6%, 10.7%
placed cells, tile, top, in all        24,413, 23,130,         24,316, 25,078,
                                       218,434 (+6.6%)         219,606 (+7.1%)
hold buffers, tile                     629                     301 (40 scan shift,
                                                               261 inputs, 0 SRAM)
hold buffers, top                      878                     818 (678 ports, 59 scan
                                                               shift, 81 tile to top)
tiles less the top's mean, SS / FF     -14.9..-2.4 /           -13.5..+1.6 /
                                       +3.3..+13.1 ps          -4.0..+9.3 ps
tile input budgets, least guarantee    +25.8 / -2.9 ps         +21.6 / -1.0 ps
                                                               (in use 20 / -11)
SRAM clocks ahead at FF, write hold    35 ps, --               33.9 and 27.8 ps,
                                                               +20.7 ps
=====================================  ======================  ======================

DFE loop (``u_dfe_loop.last_level``) setup slack in each tile, flat timing F11
(``make layout-reports GRADE=compact``, ``dfe_loop.txt``), in ps:

=======  =======  =======  ========  ========
tile     func SS  func FF  shift SS  shift FF
=======  =======  =======  ========  ========
u_tile0  439.2    679.6    9498.2    9738.6
u_tile1  439.2    679.6    9498.2    9738.6
u_tile2  439.2    679.5    9498.2    9738.5
u_tile3  439.2    679.6    9498.2    9738.6
u_tile4  439.2    679.5    9498.2    9738.5
u_tile5  439.2    679.5    9498.2    9738.5
u_tile6  439.2    679.5    9498.2    9738.5
u_tile7  439.2    679.5    9498.2    9738.5
=======  =======  =======  ========  ========

Power counts each SRAM twice (its Liberty's power and the specification's
2 mW), so the power and drop figures are estimates. The top holds 2,067 more
repair buffers than 1.2's, which is most of its growth in placed cells; the
cause was not traced.

Release runs
------------

R12 (``make signoff GRADE=compact SIGNOFF_FLAGS=--release`` on a clean clone of
commit 9d2ee27, empty HOME and build folder, 6 threads, 25 minutes): both
levels rebuilt to the same figures as T14 and U15, and both passed ``signoff
run --release`` (tile 28 checks, top 30, ``record`` and ``rebuilt`` among
them; ``lock`` is not applicable without the locked set beside the clone). The
delivery equalled ``views_compact/MANIFEST`` byte for byte. Flat timing,
``make tile-budget`` (+21.61 / -0.96 ps against 20 / -11 ps), scan shift, the
four-state check, the layout checks and ``make check-guard-case`` passed
(``excerpts/R12-...``).

R13 and R14 (``make final-tile views-tile final-top views-top handoff`` with
``GRADE`` empty and ``GRADE=1125`` on clean clones of the same commit, 3
threads each): both rebuilt their layouts and deliveries to ``views/MANIFEST``
and ``views_1125/MANIFEST`` byte for byte, so the changes to the shared flow
(ECO, hold stage, floorplan report, stream script) left the released grades'
results unchanged (``excerpts/R13-...``, ``excerpts/R14-...``). Neither ran
sign-off.

CI (``.ci/run``) on a clean clone of commit 9d2ee27 with an empty HOME: 18
passed, 0 failed, in 652 s, the derivative's sources, flow through global
placement with its floorplan checks and early sign-off among them.

Not run or not checked: sign-off samples a fifth of the ``drc`` windows; the
compact tile ran three more draws (seeds 2 to 4) besides T14's, and the top
only its own. The released grades' streams keep the 36 nm pin stubs, and
their deliveries were not changed.
