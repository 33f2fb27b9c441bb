T9 to R11: release 1.3, the 1.125 GHz grade
============================================

Release 1.3 hardens the released RTL a second time at 888 ps, as the levels
``rxdsp_tile_1125`` and ``rxdsp_1125`` (``GRADE=1125``), on the outlines, pins,
macro places and layers of release 1.2. The 1.0625 GHz grade is left as
release 1.2 delivered it.

Tile
----

Synthesis at 888 ps gave 22,590 cells (4,888 registers, area 6,387.1), met
by 1 ps on synthesis's own estimate; at 941 ps it gave 22,823. The floorplan
keeps the released outline (2,184 sites by 364 rows), and the starting
utilization comes out at 60% again. Placed with scan, clock gates, OCV and
uncertainty, the tile read +10.0 ps of setup at SS before the tree; the worst
path runs inside the FFE (``u_ffe.xsh[20]`` to ``u_ffe.ce_s_q[57]``). The back
end ran unchanged: +18.5 ps after the tree, +11.4 ps at global route, no
router violation, and an ECO of three cells for 35 slew misses on the ports.

T9 (tile, whole sign-off, working tree of commit 154a3cf): 28 checks passed
and ``record`` failed, since no row of the new level was recorded yet. T10,
the same layout with ``--record``: SIGNOFF PASS, setup +30.5 ps at SS, hold
+1.0 ps at FF (``scan_in[0]``, at its budget of -11 ps), 22.14 mW at TT, IR
drop 0.48% (``excerpts/T9-...``, ``excerpts/T10-...``).

Top
---

The first top (commit 154a3cf's files) placed at +15.8 ps and closed to
+11.6 ps setup and +5.1 ps hold after its ECO. Three findings on it changed
the flow:

F8: flat timing failed hold at FF by 2.1 ps on ``adc_data[181]``, and it did
so for the first time because the script now fails on a miss (it used to
report only). The cause was the reference: read flat, the mean clock arrival
that the top's port budgets count from took in the tiles' 39,000 registers
and sat 9.6 ps earlier at FF than the top's own mean, while the top alone
read +7.5 ps on the same path. Flat timing now counts from the top register
nearest the top's own mean (0.4 ps off for ``clk``); F9 on the same layout
read +11.6 ps setup and +5.1 ps hold.

The first delivery failed the consumer check: ``fec_data`` hold -0.9 ps at
FF, against +25.5 ps in the top's own timing. A consumer of the views has no
common-path credit with the reference register (15.4 ps here) and derates
the views' clock-to-output arcs again. The grade's ECO pads output ports
below 30 ps at FF, and the consumer read +3.1 ps.

Power: on release 1.2's top with every tile at 22.8 mW, sign-off read 2.01%
(VDD) and 2.07% (VSS) with the 1.0625 GHz bumps, and 1.95% / 1.93% with the
best bump pattern alone; M8 and M9 were widened to 2 and 4 um and the bumps
stood in columns over the tiles (layout notes). A trial sign-off of the
rebuilt top (U13a, not recorded, ``rebuilt`` failing since the views were not
yet renewed) read 1.20% / 1.57%.

The rebuilt top's ECO padded ``adc_data`` inputs at 4.9 ps of hold with a
56 ps cell and failed its own SS count (-8.6 ps on 19 inputs). Its first
pass now leaves setup-short endpoints with 3 ps of hold or more, the pass at
FF alone repairs below 2 ps, and delay cells on setup-short input paths are
swapped to SLVT while hold keeps 5 ps (51 cells). Two inputs still took a
56 ps cell, since the guard took 70 ps of setup slack for the cost of a cell
that came out at 64 ps routed, and they are the worst paths of the top
(+6.5 ps).

U13 (top, recorded, commit 0c5a9f2's layout): SIGNOFF PASS with 30 checks,
setup +6.5 ps at SS (``adc_data[162]``), hold +3.0 ps at FF (``adc_data``),
worst slew 0.254 ns, IR drop 1.20% and 1.57% with each tile at 22.14 mW,
193.1 mW at TT (``excerpts/U13-...``). F10, flat timing of the final layouts:
+6.4 ps setup at SS and +3.1 ps hold at FF in both modes, the DFE loop at
+311.1 ps in every tile. ``make tile-budget`` on them: least +33.5 ps for the
functional inputs and -2.4 ps for ``scan_in``, against 20 and -11 ps in use.

In shift mode the tile reads +3,752.9 ps of setup at SS and +1.0 ps of hold
at FF (T10), the top +656.5 and +3.0 ps (U13), and flat timing +656.4 and
+3.1 ps (F10). The DFE loop in flat timing (``make layout-reports``,
``dfe_loop.txt``; ps):

=========  ========  ========  ========  ========
tile       func SS   func FF   shift SS  shift FF
=========  ========  ========  ========  ========
u_tile0    +311.1    +596.6    +9,423.1  +9,708.6
u_tile1    +311.1    +596.6    +9,423.1  +9,708.6
u_tile2    +311.1    +596.6    +9,423.1  +9,708.6
u_tile3    +311.1    +596.6    +9,423.1  +9,708.6
u_tile4    +311.1    +596.6    +9,423.1  +9,708.6
u_tile5    +311.1    +596.6    +9,423.1  +9,708.6
u_tile6    +311.1    +596.6    +9,423.1  +9,708.6
u_tile7    +311.1    +596.6    +9,423.1  +9,708.6
=========  ========  ========  ========  ========

Release runs
------------

R9 is ``make signoff SIGNOFF_FLAGS=--release`` of the 1.0625 GHz grade on a
clean clone of commit cd0de45 (the grade's constraints and flow, release 1.2's
layouts): both levels rebuilt, the delivery equal to ``views/MANIFEST`` byte
for byte, SIGNOFF PASS at both levels, flat timing +16.9 / +5.1 ps, tile
budgets +25.8 / -2.9 ps. R10 is ``make signoff GRADE=1125
SIGNOFF_FLAGS=--release`` on a clean clone of commit 6438d20: both levels
rebuilt, the delivery equal to ``views_1125/MANIFEST`` byte for byte, SIGNOFF
PASS at both levels with ``record`` and ``rebuilt``, flat timing, tile
budgets, scan shift, the four-state check and the layout checks passing. R11
repeats R9 on commit 6438d20, with the same verdicts and figures and
``views/MANIFEST`` reproduced byte for byte (``excerpts/R11-...``).

Figures before and after
------------------------

=====================================  ======================  ======================
figure                                 1.2 (T8, U12, F7)       1.3 (T10, U13, F10)
=====================================  ======================  ======================
period                                 941 ps                  888 ps
tile setup at SS, hold at FF           +38.7, +11.2 ps         +30.5, +1.0 ps
top setup at SS, hold at FF            +16.9, +5.1 ps          +6.5, +3.0 ps
flat timing, setup SS / hold FF        +22.5 / +5.1 ps         +6.4 / +3.1 ps
DFE loop, each tile                    +411.6 ps               +311.1 ps
power at TT, a tile and in all         21.70, 188.8 mW         22.14, 193.1 mW
IR drop, tile and top                  0.46%, 1.97%            0.48%, 1.57%
SLVT share, tile and top               15.2%, 9.0%             8.0%, 11.4%
placed cells, tile, top, in all        24,413, 23,130,         24,078, 23,014,
                                       218,434 (+6.6%)         215,638 (+5.2%)
tiles' registers less the top's mean   -14.9 to -2.4 (SS),     -9.5 to +6.2 (SS),
                                       +3.3 to +13.1 (FF)      -3.4 to +10.5 (FF)
tile input budgets, least guarantee    +25.8 / -4.6 ps         +33.5 / -2.4 ps
=====================================  ======================  ======================

1.2's flat figures counted the top's port budgets from the flat mean; on its
layouts the present script reads +16.9 / +5.1 ps (R9) and a ``scan_in``
guarantee of -2.9 ps.

Hold buffers by class (``make layout-reports``, ``hold_buffers_*_FF.txt``):

=====  ============  =====  =====  ===============================================
level  class         1.2    1.3    note
=====  ============  =====  =====  ===============================================
tile   SRAM inputs   38     0      the SRAMs are clocked 35.1 ps ahead at FF
tile   tile inputs   411    175    measured; the cause of the fall was not traced
tile   scan shift    163    23     measured; the cause of the fall was not traced
tile   other         17     1
top    ports         756    808    the specification's budgets; outputs padded to
                                   30 ps at FF for the consumer
top    tile to top   47     21     real misses on sign-off's extraction (ECO)
top    scan shift    75     56
top    crossings     --     2
=====  ============  =====  =====  ===============================================

Not run or not checked: the grid change was judged on the drop alone, with
no separate look at the V7 and V8 arrays beyond sign-off's ``drc`` and
``grid``; the fall in the tile's hold buffers was measured but not explained.
