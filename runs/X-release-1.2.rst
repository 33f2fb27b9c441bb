V8 to V11, F6, T8, U12, F7, R7, R8: release 1.2
=================================================

Release 1.1 held 232,525 placed cells against the plan's 205,000 (+13.4%),
with 1,923 hold buffers in each tile and 2,732 at the top
(``make layout-reports`` on the layouts of U11). Release 1.2 removes each
class of hold buffer at its cause. The RTL, the outlines, the limits and the
bench are those of 1.1.

Causes and changes
------------------

SRAM inputs (tile). The SRAMs came off the clock for the tree build and were
then hung beside the nearest leaf with a buffer of their own, which clocked
them 5.9 ps after the registers' mean at FF (9.4 ps at SS); with the SRAM
view's 50 ps of hold, 477 inputs took 824 delay cells. Two ways were compared,
both sized on the worst SRAM input: delay cells, at their measured count
(824), and the SRAMs clocked ahead of their launching registers. Hung two
buffers further up the tree, the SRAMs are clocked 33.1 ps ahead of the
registers' mean at FF, which is where hold binds, and 56.8 ps ahead at SS,
which the write paths pay in setup. The routed tile then needs 38 delay cells
at the SRAM inputs, so the offset is kept. The SRAM paths of the final tile
(sign-off's extraction; ps):

=======  ====================  ==================  ==================  ==================
mode     write setup at SS     read setup at SS    write hold at FF    read hold at FF
=======  ====================  ==================  ==================  ==================
func     +278.6 (1.1: +218.8)  +629.1 (+565.4)     +17.6 (+25.0)       +142.1 (+175.1)
shift    +9,337.6              +9,688.1            +17.6               +142.1
=======  ====================  ==================  ==================  ==================

Tile inputs. The tile's constraints gave every input a minimum delay of 0 at
its mean clock arrival, which no layout had measured. ``make tile-budget``
(``scripts/tile_input_budget.tcl``, ``.py``) now times each tile input path of
all eight tiles in the flat design and in the tile alone, both modes, SS and
FF; the difference of the two hold slacks is the input delay that the top
guarantees at the tile's mean arrival, with every derate and each launching
register's own clock arrival. On release 1.1's layouts the least was +30.4 ps
for the functional inputs and -0.8 ps for ``scan_in``, which the top's scan
ports feed; less 10 ps, the budgets are 20 ps and -11 ps (specification,
Timing budgets), in the tile's constraints and its sign-off port budgets. On
1.2's own layouts the least is +25.8 ps (``seg_start`` of ``u_tile1`` at FF)
and -4.6 ps, so both budgets hold. The tile's views keep every hold
requirement at its pins (they are measured and corrected against the tile's
own derated timing), so the top's sign-off still sees what each input needs.

Tile scan shift. The tile's chains were cut by location at global placement,
before the tree. They are now restitched leaf by leaf after the tree, as the
top's are (``flow/common/scan_leaves.tcl``), with the same four chains of
1,222 flops and the same ports: leaf changes along the chains fell from 2,077
to 294. The procedures now follow chains through the inverters and buffers
that repair puts on a link.

Top, tile to top. Of 798 such paths padded in 1.1, 771 had no need of it on
sign-off's extraction. The padding came from the top's routed repair, which
works on the flow's own extraction (1,566 of the top's 2,351 hold buffers in
trial V9 came from it), not from the hold repair after the tree (one endpoint
at a margin of 0). Both repairs now leave the nets from the tiles' outputs to
the capturing registers (10,350) to the ECO stage, which repairs hold on
sign-off's extraction; it added 39 HB cells.

Top, ports. Their minimum delays are the specification's budgets and stay.
The capture registers of ``adc_data`` sit about 11 ps after the top's mean
arrival, and a minimum input delay of 0 at the mean, 8 ps of hold uncertainty
and the registers' hold time ask for about 50 ps of padding on 234 paths. The
hold repairs now aim at 0 rather than 10 ps (the ECO repairs to 5 ps on
sign-off's extraction), which took the class from 1,182 to 756.

Runs
----

V8 (trial): the tile with all three tile changes (commits 23e5853 to
02e44c2), and the top with the post-tree repair at a margin of 0 and the wires
read ahead of the constraints; the tile's hold buffers 629, the top's 2,267
(tile to top 1,458, ports 736). V9 (commit 2ace12d's files): the post-tree
repair also keeps the capturing registers' data nets; the top's 2,351 (tile to
top 1,524). Keeping every net from the tiles' outputs there gave the same
post-tree database, since that repair found only one endpoint. V10 is the top
with both repairs keeping those nets (commit e6ac661): the ECO repaired 39
endpoints (worst -2.6 ps), and its counts read setup +16.8 ps at SS and hold
+5.1 ps at FF, SS alone, FF alone and both. V11 is ``make tile-budget`` on the
final layouts.

T8 (tile, recorded): SIGNOFF PASS with 28 checks, setup +38.7 ps, hold
+11.2 ps, IR drop 0.46%, 21.70 mW (``excerpts/T8-rxdsp_tile-signoff.txt``).
U12 (top, recorded): SIGNOFF PASS with 30 checks, setup +16.9 ps at SS
(``adc_data[104]``), hold +5.1 ps at FF (``u_tile6/rd_data[77]`` to the
read-back), worst slew 0.196 ns, port registers within 11.0 ps of the mean,
IR drop 1.92% and 1.97%, 188.8 mW (``excerpts/U12-rxdsp-signoff.txt``). F6 is
flat timing of V8's layouts, F7 of the final ones.

R7 and R8 are ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 49c20fe with an empty build folder, CI running beside it: both levels
rebuilt, the delivery equal to ``views/MANIFEST`` byte for byte, R7 (tile)
SIGNOFF PASS with 28 checks and R8 (top) SIGNOFF PASS with 30, their
``record`` checks passing against T8 and U12, and flat timing, scan shift (the
tile's restitched chains among them), the four-state check and the layout
checks passing (``excerpts/R7-rxdsp_tile-release-clean.txt``,
``excerpts/R8-rxdsp-release-clean.txt``).

Figures before and after
------------------------

Hold buffers by class, from ``make layout-reports`` (``hold_buffers_*_FF.txt``)
on the final layouts of each release (1.0: U9; 1.1: U11; 1.2: U12):

=====  ====================  =====  =====  =====  ==================================================
level  class                 1.0    1.1    1.2    what remains, and why
=====  ====================  =====  =====  =====  ==================================================
tile   SRAM inputs           701    824    38     the shortest SRAM input paths, beyond the offset
tile   tile inputs           590    545    411    the tile's hold repair margin of 12 ps (flat
                                                  timing reads hold 4 to 6 ps worse inside a block
                                                  than alone) on top of the 20 ps budget
tile   scan shift            524    451    163    links between leaves that remain (294), mostly
                                                  across clock gates
tile   other                 --     103    17     read-back paths inside the tile
tile   all                   1,815  1,923  629
top    tile to top           1,418  1,344  47     real misses on sign-off's extraction (ECO)
top    ports                 697    1,182  756    the specification's port budgets
top    scan shift            75     205    75     links across leaves and clock gates
top    all                   2,190  2,732  878
=====  ====================  =====  =====  =====  ==================================================

(1.0's figures are those of its closure record; it did not count the tile's
"other" class apart.)

==================================  ====================  ====================
figure                              1.1 (T7, U11, F5)     1.2 (T8, U12, F7)
==================================  ====================  ====================
placed cells, one tile              25,868                24,413
placed cells, the top's own         25,581                23,130
placed cells, in all                232,525 (+13.4%)      218,434 (+6.6%)
power at TT, one tile               21.36 mW              21.70 mW
power at TT, in all                 189.2 mW              188.8 mW
setup at SS, tile and top           +38.0, +8.6 ps        +38.7, +16.9 ps
hold at FF, tile and top            +10.9, +4.9 ps        +11.2, +5.1 ps
flat timing, setup SS / hold FF     +16.4 / +8.9 ps       +22.5 / +5.1 ps
tiles' registers less the top's     -19.3 to +1.3 (SS),   -14.9 to -2.4 (SS),
mean (clock gap)                    +2.2 to +18.8 (FF)    +3.3 to +13.1 (FF)
least flat hold slack, tile inputs  --                    +29.5 ps at FF
DFE loop, every tile, SS / FF       +405.8 / +668.6 ps    +411.6 / +671.5 ps
==================================  ====================  ====================

The top's power counts each tile with 21.7 mW, release 1.0's figure. Both
power figures hold the SRAMs' Liberty power and the specification's 2 mW each,
and are estimates. The tile's power rose by 0.34 mW (sequential and clock
power) although it lost 1,455 cells; the report does not split it further.

Top sign-off of releases 1.0 to 1.2
-----------------------------------

The routed top's whole sign-off in each release (U9 on commit cbea34b, U11 on
the layouts of commit ae2af50, U12 on commit 49c20fe):

=====================  ====================  =====================  ====================  ============================================
figure                 U9 (1.0)              U11 (1.1)              U12 (1.2)             limit
=====================  ====================  =====================  ====================  ============================================
setup slack, SS        47.0 ps               8.6 ps                 16.9 ps               0
hold slack, FF         5.8 ps                4.9 ps                 5.1 ps                0
worst slew             0.220 ns              0.176 ns               0.196 ns              0.32 ns
clock pin slew, TT     27.2 ps               29.6 ps                39.5 ps               60 ps
port register spread   6.3 / 7.5 / 8.3 ps    11.5 / 12.9 / 12.8 ps  11.0 / 7.8 / 6.3 ps   5% of the period (47 ps), at SS / TT / FF
static drop            1.93% VDD, 1.97% VSS  1.93% VDD, 1.97% VSS   1.92% VDD, 1.97% VSS  2% (an estimate)
power, TT              189.3 mW              189.2 mW               188.8 mW              (an estimate)
die                    144,637 um2           144,637 um2            144,637 um2           144,637 um2, frozen
=====================  ====================  =====================  ====================  ============================================
