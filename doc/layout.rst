Woodruff-RXDSP layout
=====================

This page explains how the tile and the top go from the synthesized netlists
to routed and signed-off layouts, and where the sizes and margins come from. The plan
that they follow is in the specification (sections Floorplan and Timing
budgets). Build commands are at the end.

Flow
----

Each level goes through the same stages, and each stage saves a database under
``build/rxdsp_tile/`` or ``build/rxdsp/``:

=================  ===========================================================
stage              what happens
=================  ===========================================================
synthesis          slow-corner netlist with LVT, RVT and SLVT cells
floorplan          scan swap, outline, macros, taps and pins
pdn                power grid, checked for connection
global_place       timing-driven global placement, scan chains stitched
place              electrical and setup repair, detailed placement, timing
=================  ===========================================================

The tile goes on to a clock tree, routes, an ECO stage and GDS (section Tile
back end), and
then writes the views that the top places: the abstract LEF and one Liberty
model for each corner (SS, TT and FF), each corner in a session of its own,
because with several corners loaded every view would get the slow
clock-to-output. The models are written from the tile's constraints without
port drivers, whose delay would otherwise be counted into every arc.

Settings live in ``flow/tile/settings.tcl`` and ``flow/top/settings.tcl``,
grouped by stage. Scripts find the SRAMs, tiles and flops by name patterns and
masters from these files, so no coordinates are typed in.

Scan
~~~~

Synthesis maps every flop to a ``DFFHQNx1`` to ``x3`` (``DFFHQx4`` and the
other flops without a scan twin are barred). Right after reading the netlist,
the floorplan stage swaps each of them for the ``SDFHx`` of the same size and
threshold, and ties ``SE`` to ``scan_en``. Both cells have only ``QN``, so the
swap keeps the polarity, and the floorplan is sized with the scan flops already
in it. The synchronizer flops (``u_reset_sync_*`` and ``*u_sync_*``) are left
as they are, so that no chain starts or ends on a synchronizer stage.

After global placement the flops are cut into chains by location. Each chain
takes a band of columns and snakes through it in rows of 2.16 um, from
``scan_in[c]`` to ``scan_out[c]``, whose tie cell is removed. The tile has four
chains. The top stitches its own four: chains 32 to 34 take the ``clk`` flops
and chain 35 the ``hclk`` flops, so that no chain mixes clocks. The top's
constraints time the ports of chain 35 on ``hclk``.

In the tile each scan port gets a ``BUFx2`` of its own, placed on the first or
last flop of its chain, because sign-off wants a buffer between every switching
port and the logic. The output buffer also keeps the long wire to the south
edge off the last flop, whose ``QN`` drives functional logic as well. Since the
flops have only ``QN``, every stage inverts, and a test pattern must allow for
that. The chains do not change the function while ``scan_en`` is low:
``make ci-equiv`` proves the netlist after global placement equal to the RTL
with ``scan_en`` held at 0 and ``scan_out``, which the RTL ties low, left out
of both designs.

Tile
----

Outline
~~~~~~~

The core is sized for 60% utilization, counting cells, taps and macros, and
room for the hold-delay cells that every SRAM input will need at FF (the SRAM
Liberty asks 50 ps of hold). We reserve two ``HB2xp67`` cells for each of the
528 SRAM inputs. The core is then a 1.2:1 rectangle with an even number of
rows, and the die adds a margin of 1.08 um (four rows) on each side. Tap cells
depend on the core, so the outline is computed twice, the second time with
the taps of the first.

The frozen tile netlist (N_TAPS = 9, 22,548 cells after synthesis) gives:

=====================================  ==============
item                                   area (um2)
=====================================  ==============
cells, with scan flops                 3,701.5
two ``fakeram7_64x256``                3,112.2
hold reserve (1,056 x 0.0729)          77.0
taps (1,277 x 0.0292)                  37.3
total                                  6,928.0
core at 60%                            11,547
=====================================  ==============

The height is the square root of 11,547 / 1.2, or 98.09 um, which rounds up to
364 rows (98.28 um). The width is 1.2 times that, 2,184 sites (117.936 um). The
die is 120.096 x 100.44 um (12,063 um2), and the output SRAM fits in the
north-west corner. This outline was frozen with the RTL and is a goal of the
tile's sign-off, which fails if the die grows.

SRAMs
~~~~~

The input SRAM sits in the south-west corner in orientation ``MY``, so that its
west-edge pins face east. The output SRAM sits in the north-west corner in
``R180``, pins facing east as well. Each is moved off its corner by whole rows
until its signal pins lie on M4 tracks, which takes up to eight rows (2.16 um).

On a core lower than 96 um the output SRAM goes to the north-east corner in
``R0``, facing west. Note that a core just over 96 um can still be too low for
both SRAMs once their pins are on tracks (two SRAMs take 93.6 um, and the
steps to the tracks up to 4.3 um more). The output SRAM then also takes the
north-east corner. Rows are cut 2.16 um around each SRAM, which keeps cells
out of the pin fan-out.

Pins and grid
~~~~~~~~~~~~~

Inputs enter on the south edge on M5, except ``rd_en`` and ``rd_addr``, which
enter on the north edge beside ``rd_data``, ``seg_done`` and ``done_half``.
``corr_data`` and ``scan_out`` also leave on the south edge, because they go to
the snapshot logic and the test ports in the top's south strip. ``clk`` is fixed
at the centre of the south edge. The pin edges over each SRAM are closed.

Signals route on M2 to M6 (M1 is left to the cells' own pins). The grid has
rails on M1 and M2 at 0.54 um, M5 straps of 0.12 um every 5.4 um and M6 straps
of 0.288 um every 10.8 um, which are the tile's supply pins. The M5 straps cross
the SRAMs and take their M4 supply pins with vias.

Port budgets
~~~~~~~~~~~~

Every tile port is registered inside the tile next to its pin, and every path
between the top and a tile runs from flop to flop in one cycle. We give the
top 60% of the period on its side (565 ps of input and output delay at 941 ps)
because that side crosses up to 500 um of the die, and the tile 40% (346 ps
after uncertainty), which is ample for a pin buffer and a short wire. The same
shares hold in shift mode at 10 ns.

Tile back end
-------------

After placement the tile goes through six more stages, each with a script in
``flow/tile/`` (the ECO's in ``flow/eco.tcl``) and a database of its own:

=================  ===========================================================
stage              what happens
=================  ===========================================================
cts                clock tree, SRAM clocks hung on it, setup repair at SS
hold               hold repair at SS and FF with the HB delay cells
global_route       global routes, setup and hold repair on them
detail_route       detailed routes, which must end with no violation
eco                repair of what the extracted wires show (section ECO)
final              fill, final database, DEF and netlist, extracted timing
=================  ===========================================================

The GDS is then streamed from ``final.def``, and the views for the top are
written from ``final.odb``. From the tree on, every stage reads the constraints
with ``::clock_tree_built`` set, so that the port delays count from the
registers' mean clock arrival, and from the hold stage on both SS and FF are
loaded. Before the tree, input ports that meet logic directly get a ``BUFx2``,
for the same reason as the scan ports.

Clock tree
~~~~~~~~~~

``clk`` reaches 4,888 flops, partly behind the ICG clock gates. The tree is
built from LVT ``BUFx12f`` cells under a ``BUFx16f`` root, with at most 24
sinks a leaf, a skew bound of 20 ps and a slew aim of 50 ps at the sinks, which
keeps the clock pins well under the 60 ps that sign-off allows at TT. Clock
wires are estimated on M5 (19 ohm/um, where the platform's default is 51),
since the tree routes on M4 to M6.

The SRAMs are taken off the clock while the tree is built. Left on, they would
get a branch of their own, clocked far earlier than the registers, and every
SRAM input would need still more hold delay. Afterwards each SRAM clock pin is
hung on a ``BUFx12f`` of its own, driven from the net that feeds the nearest
leaf buffer, so the SRAM is clocked about when the registers beside it are.
Note that the leaf is searched through buffers only. A leaf behind a clock gate
would gate the SRAM.

Hold
~~~~

The SRAM Liberty asks for 50 ps of hold at every corner, so every SRAM input
needs a delay cell at FF. The kit's ``HB1xp67`` to ``HB4xp67`` are barred from
all repair (setup and electrical repair would take them for buffers) and freed
for hold repair alone. Hold is repaired with both corners loaded, to a margin of
12 ps. The extracted wires take up to 7 ps of it on input paths, and every
register-to-register path keeps 10 ps or more, which leaves room for the top's
flat timing. The floorplan counted room for 1,056 hold cells. The routed tile
has 1,815 of them, 478 on SRAM inputs and the rest mostly on scan paths and
inputs, and those on SRAM inputs stand 4.4 um from their pins on average.

Routes, fill and GDS
~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M6 and clocks on M4 to M6, with 25% of each layer held
back in global routing. Global routes end without overflow, with the layers 12
to 25% full, and the detailed routes end with no violation (122,000 um of wire).
The detail_route stage fails if the router leaves any violation. Filler cells
of the three thresholds fill every gap after routing, since they carry only the
rails, and every n-well then reaches a tap.

``scripts/merge_gds.py`` streams ``final.def`` in KLayout with the platform's
layer map and replaces every standard cell by its layout from the kit's GDS,
keeping the cells as instances. The kit has no layout of ``fakeram7_64x256``,
so ``--draw`` gives it one from its LEF pins (M4 metal, pin shapes and labels).
Sign-off then traces the routes to the SRAM pins, but nothing inside the SRAM.
The tile's run reads the kit's GDS files in name order and writes its tree from
a copy (``--copy-tree``), as the released stream was made, because either
choice changes the bytes of the stream.

Views
~~~~~

``make views-tile`` writes the views from the routed tile, timed on extracted
wires with its clock tree. ``make abstract-tile`` writes them from the placed
tile instead, with ideal clocks, for a top that starts before the tile is
routed. Both write ``build/rxdsp_tile/views/``, and the last one run stands.

Results
~~~~~~~

The flow's own timing at each stage (ps, TNS is 0 throughout):

==============  =========  =========  ====================================
stage           setup WNS  hold WNS   timed with
==============  =========  =========  ====================================
place           26.5                  SS, ideal clocks, estimated wires
cts             24.0       -20.2      SS, before hold repair
hold            16.5       11.5       SS and FF, estimated wires
global_route    18.6       12.0       SS and FF, global routes
final           22.5       5.1        SS and FF, extracted wires
==============  =========  =========  ====================================

The worst final hold paths run from ``scan_in`` to the first flop of a chain.
The ECO stage, on wires extracted as sign-off extracts them, reads setup at
+25.8 ps and hold at +5.9 ps and finds nothing to repair.
Sign-off, which times each corner alone, gave for release 1.0 (runs T3 and
T4, the same layout):

==============================  =========================  ====================
figure                          value                      limit
==============================  =========================  ====================
setup slack, SS                 35.5 ps                    0
hold slack, FF / TT / SS        6.8 / 16.8 / 25.8 ps       0
clock latency, SS / TT / FF     175 / 132 / 107 ps
clock skew                      9.7 ps
port registers from the mean    4.0 ps                     47 ps (5%)
clock pin slew, TT              25.8 ps                    60 ps
router and DRC violations       0 and 0
IR drop, an estimate            0.46% (3.2 mV)             1%
power, an estimate              21.7 mW (SRAMs 10.0 mW)
cell area, fill and taps aside  3,981 um2
==============================  =========================  ====================

Release 1.1's tile (registers rewritten as packed arrays, port buffers kept
from repair) reads in its whole sign-off T7: setup +38.0 ps at SS, hold
+10.9 ps at FF, IR drop 0.44% (3.06 mV), 21.36 mW at TT of which the two SRAMs
take 10.0 mW, cell area 3,999 um2; every check passes (SIGNOFF PASS).

Release 1.2's tile reads in T8: setup +38.7 ps at SS, hold +11.2 ps at FF,
IR drop 0.46% (3.20 mV), 21.70 mW at TT, cell area 3,911 um2; SIGNOFF PASS.
Three changes took its hold buffers from 1,923 to 629:

* The SRAMs hang two buffers above the leaf nearest them
  (``clock_macro_levels``), so their clock arrives 33.1 ps ahead of the
  registers' mean at FF and 56.8 ps at SS; their view asks 50 ps of hold. The
  SRAM inputs need 38 delay cells (824 on the leaf); the write paths keep
  +278.6 ps of setup at SS and the read paths +142.1 ps of hold at FF.
* The minimum input budgets are 20 ps (functional) and -11 ps (``scan_in``) at
  the mean arrival, from what the top guarantees (specification, Timing
  budgets; ``make tile-budget``).
* The clock tree stage restitches the four chains leaf by leaf
  (``flow/common/scan_leaves.tcl``), as the top's test tree stage does; leaf
  changes along the chains fell from 2,077 to 294.

Power and IR drop count each SRAM with both what its Liberty states (about
3.0 mW in the workload) and the specification's 2 mW, which the sign-off
limits add for IR analysis, so the SRAMs' 10.0 mW hold 6.0 mW from the
Liberty and 4.0 mW from the specification. Both figures are estimates. IR
drop is fed at the tile's supply pins, the nine M6 straps of each net.

Top
---

The die is 2:1. Its height is the sum of the strips, two tile rows and the
channel between them, and its width follows:

=========================  ==========  ==================================
item                       size (um)   rule
=========================  ==========  ==================================
south strip                29.97       111 rows
tile rows                  2 x 100.44  the tile's die
channel between rows       11.88       44 rows, at most 12 um
north strip                24.03       89 rows
core height                266.76
die                        537.84 x    margins of 1.08 um, width twice
                           268.92      the height (144,637 um2)
channel between columns    11.664      27 steps of 0.432 um
=========================  ==========  ==================================

Tiles sit on a 0.432 um step, which is both a site (0.054 um) and an M5 track
(0.048 um), so that their pins meet the top's tracks. The four columns take
515.38 um and are centred, leaving 10.15 um of core at each side. This outline
was frozen with the RTL and is a goal of the top's sign-off. Tiles 0 to 3 form the
south row and tiles 4 to 7 the north row, all in ``R0``. ADC ports are on the
south edge, with ``clk`` and ``rst_n`` at its centre, ``fec_data`` and
``fec_valid`` on the north edge, AHB-Lite with ``hclk`` and ``hresetn`` on the
west edge and the test ports on the east edge.

Signals route on M2 to M7. The grid has M1 and M2 rails, M7 straps (0.544 um
every 10.8 um) that cross the tiles and land on their M6 pins, and M8 and M9
straps of 1.6 um every 21.6 um. The vias from M6 to M7 and from M8 to M9 use a
wider cut pitch than the default, since the default arrays break the cut
spacing rules (section Power grid).

Top back end
------------

After placement the top goes through seven more stages, each with a script in
``flow/top/`` (the ECO's in ``flow/eco.tcl``) and a database of its own under
``build/rxdsp/``:

=================  ===========================================================
stage              what happens
=================  ===========================================================
cts                register trees, trunk to the tiles, balance against them
test_tree          scan chains re-stitched by clock leaf, ``scan_en`` and
                   ``test_mode`` trees
post_cts           electrical, setup and hold repair at SS and FF
global_route       global routes, setup repair on them
route              detailed routes, repair on extracted wires
eco                trunk balance and repair on extracted wires, with an
                   incremental reroute
final              fill, final database, DEF, netlist and SPEF
=================  ===========================================================

The same ``scripts/merge_gds.py`` then streams ``final.def``, taking the
kit's cells and the routed tile's own ``final.gds``. The kit has no layout of
the SRAM, which the tile's stream draws from its LEF pins. From the tree on,
every stage reads the constraints with ``::clock_tree_built`` set and loads SS
and FF together, so setup is repaired at SS and hold at both.

Channels and feeds
~~~~~~~~~~~~~~~~~~

The tiles block M1 to M6, and M7 is the only signal layer over them, so every
horizontal wire of the top runs in the strips or in the 11.88 um channel
between the tile rows. A first global route overflowed by some 55,000 tracks
in that channel. Three measures took the overflow away:

* The column channels and the side strips beside the tiles have no rows: the
  floorplan removes them with their taps (3,728 row pieces), but for a window
  of 4.32 um at the clock trunk's middle buffers. Repair buffers that stood
  there drew their nets up and down the channels.
* Global placement fills the row channel to 15% at most, under a partial
  blockage that goes again once the cells are placed. The read-back registers
  of the south tiles stay there, next to their pins, and the OR trees go north.
* Every input on the south edge of a north-row tile (1,284 pins, mostly
  ``wr_data`` and ``coef_ffe``) gets a ``BUFx6f`` of its own in the south
  strip under the south-row tile beneath the pin. Its wire climbs straight up
  on M7, and repair keeps off that net. Left alone, these buses ran as buffer
  chains along the row channel.

=============================================  ===============================
layout                                         first global route overflow
=============================================  ===============================
no measures                                    54,870 tracks
column channels without rows, row channel 40%  10,191 tracks
row channel at 15%                             1,138 tracks
north tile feeds as well                       none past the free tracks
=============================================  ===============================

These runs were made with the placed tile's views, before the routed tile was
ready, and the final layout keeps all three measures.

Clock
~~~~~

``clk`` enters at the south centre. The tree builder first builds the trees of
the top's own registers and clock gates on both clocks, with the tiles' clock
pins taken off the net, so that it neither balances them on its macro tree nor
buffers them again. A ``BUFx24`` at the port then drives that tree and the
trunk. The trunk runs along the south strip to the two channels between tile
columns 0 and 1 and between 2 and 3. In each, a buffer halfway between the
rows feeds one buffer under each row, which drives the two tile pins of that
row (the centre of each tile's south edge). Every pin is then the same
distance from the root, and the eight pins see the clock within 1.3 ps of
each other before routing.

The tiles' own registers see the clock later than their pins by the insertion
delay inside the tile, which the tile's Liberty views give as
``max_clock_tree_path``. Buffers go ahead of the register tree or of the trunk,
one at a time, until the mean arrival at the top's registers is within 3 ps of
the tile pins plus that insertion at SS. The port registers must stay within
5% of the period of their mean arrival at every corner.

That balance is struck on estimated wires, and the routed trunk comes out
faster than its estimate, so on the routed layout the tiles' registers saw the
clock 9 to 16 ps ahead of the top's at both corners. The top's ECO stage
therefore sizes the balance buffers again on extracted wires, for the least
gap over SS and FF (``flow/top/eco.tcl``). It changes ``clk_balance21408``, at
the head of the trunk, from LVT to RVT:

======  =========================  =========================
corner  gap before the ECO (ps)    gap after the ECO (ps)
======  =========================  =========================
SS      -13.0                      +9.4
FF      -14.6                      -8.7
======  =========================  =========================

A negative gap means the tiles' registers are early. The trunk is mostly
wire and the register tree mostly cells, so the two corners move apart and
one buffer cannot close both. The figures are from the ECO's report, on wires
extracted as sign-off extracts them. ``make layout-reports`` gives the arrival
of every register group and the offset of each tile (``clock_groups_SS.txt``
and ``clock_groups_FF.txt``):

======  ===============  =====================================  ==================
corner  tile pins (ps)   tiles' registers less the top's mean   port registers
======  ===============  =====================================  ==================
SS      265.5 - 286.4    -1.0 to +19.9 ps                       -6.3 to +3.8 ps
FF      149.8 - 166.9    -17.2 to -0.1 ps                       within 8.3 ps
======  ===============  =====================================  ==================

The tile pins spread by 21 ps at SS: the trunk's 269 um balance net reaches
``clk_trunk_lead0`` later than ``lead1``, and the south rows' nets are longer
(162 and 173 um) than the north rows' (134 um), so tiles 0 and 1 are latest
and tiles 6 and 7 earliest.

``hclk`` has a tree of its own for the fabric registers.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails on the rows, M7 straps of 0.544 um that cross the
tiles and land on their M6 straps, M8 straps of 1.6 um every 10.8 um and M9
straps of 1.6 um every 21.6 um. The V6 arrays onto the tiles use a cut pitch of
0.34 by 0.08 um, the V6 cuts in the stacks from the rails 0.08 um and the V8
arrays 0.114 um, since the default arrays break the cut spacing rules. The rows
removed from the column channels take their rails with them.

The M7 straps repeat 24 times in the tile step (131.76 / 24 = 5.49 um), so
every tile sees the same straps, and a VDD strap runs over each tile's centre
line. The drop analysis of sign-off loads each tile as one current at its
centre, on the tile's thin M6 straps. With M7 every 10.8 um and M8 every 21.6
um that point read 4.1%, most of it along the M6 strap to the nearest M7
strap. A tile spreads its load over its own grid, so one point is pessimistic.

Sign-off feeds the grid at bumps rather than over every strap. Bumps of 16 um
stand on the M9 straps in rows 27 um apart that take VDD and VSS in turn, each
on every second strap of its net, so each rail has a bump every 43.2 by 54 um
(65 for VDD, 48 for VSS). Each bump feeds its strap at three points under the
pad. ``scripts/bump_sources.py`` writes these points from the final DEF into
``signoff/rxdsp.toml``. The static drop must stay within 2% at the top, since
the tile takes 1%. Each tile counts with 21.7 mW, its figure in release 1.0's
sign-off (1.1's tile reads 21.36 mW in T7). Runs U9 and U11 read the same:

======  ================  =====  ===================================
net     drop              limit  where
======  ================  =====  ===================================
VDD     1.93% (13.5 mV)   2%     load point of tile 1
VSS     1.97% (13.8 mV)   2%     load point of tile 3
======  ================  =====  ===================================

The total is 189.2 mW at TT in U11 (189.3 mW in U9), 173.6 mW of it in the
tiles. The SRAMs inside the tiles count with both their Liberty's power and
the specification's 2 mW each (see the tile's sign-off above), so these
figures are estimates.

Test controls
~~~~~~~~~~~~~

``scan_en`` reaches 4,294 sinks at the top: the scan flops and clock gates of
the three strips, the four south tiles' pins and the feed buffers of the four
north tiles. ``test_mode`` reaches twelve: the eight tiles and the bypass cells
of the two reset synchronizers. Case analysis holds both, so repair sees no
slew on them, and trees that electrical repair built for them grew 30 buffers
deep, with nets of up to 300 um. The tree builder then moved clock gates by
more than 100 um, and two gates' ``SE`` pins ended at 0.383 and 0.352 ns, over
the 0.32 ns limit (run U6).

The test_tree stage therefore runs after the clock tree, when the gates have
their places, and builds both trees itself (``flow/top/test_tree.tcl``). It
removes any buffers on the two nets, cuts the sinks by location into leaves of
at most 24 sinks within 40 um (half perimeter), puts a ``BUFx6f`` at the centre
of each leaf, and groups the leaf buffers four at a time within twice the span,
level by level, with ``BUFx12f`` cells. A load further than 60 um from its
driver is reached through ``BUFx12f`` repeaters on a straight line, and a
buffer that would land on a tile moves to the nearest strip or channel. A
``BUFx12f`` beside the east-edge pin, with its repeaters, drives the top of
each tree. The placement stage keeps the two nets from repair, and every net
and buffer of the finished trees is kept from it too.

``scan_en`` takes 366 leaves under five branch levels, and ``test_mode``,
whose sinks are far apart, mostly repeaters. ``make layout-reports`` writes
the slew at the loads of every level (``test_trees_SS.txt``). On the final
layout, read on sign-off's extraction at SS against the 320 ps limit:

=========  =====  ====  ==================  =====================  ==================
tree       depth  nets  longest net (um)    worst at a buffer      worst at a sink
=========  =====  ====  ==================  =====================  ==================
scan_en    19     602   167                 138.7 ps               80.0 ps
test_mode  16     55    234                 139.6 ps               10.0 ps
=========  =====  ====  ==================  =====================  ==================

The depth counts buffers from the port, five of them repeaters between the
east-edge pin and the top of the tree. The worst sink of ``scan_en`` is a
read-back register's ``SE`` pin. The clock gates that missed the limit in U6
now read under 75 ps.

The same stage re-stitches the top's four chains. They were cut by location
before the clock tree stood, so neighbours on a chain often hung on different
leaves of the tree, and hold repair padded the shift paths between them (1,111
hold buffers in U6). Each chain keeps its flops and its two ends and now takes
the others leaf by leaf, which cut the changes of leaf along the chains from
1,826 to 372.

Repair and routes
~~~~~~~~~~~~~~~~~

Inputs that meet logic directly get a ``BUFx4`` at placement, since synthesis
leaves those that feed clock gates and the tiles without one, and every buffer
on an input port is kept from later repairs, which once rebuilt the logic
behind a few AHB inputs and took their buffers out. Electrical repair runs at
placement and after the tree, with the test controls free of case analysis
and a fanout bound of 24 after the tree. Setup is repaired with a margin of 25
ps before routing and 10 ps after it, and hold after the tree with a margin of
10 ps on placement estimates.

Hold is not repaired on global routes. Those estimates put the leaves of the
register tree some 60 ps late at FF, against both the placement estimate and
the extracted wires, and hold repair there padded about 800 paths from the
tiles with 4,000 buffers that the routed layout did not need. The router ends
with no violation, and two rounds of repair on extracted wires follow it.

==============  ==================  =================  ==============================
stage           setup WNS at SS     hold WNS at FF     timed with
==============  ==================  =================  ==============================
place           -51.5                                  ideal clocks, before the tree
post_cts        40.2                10.6               estimated wires
global_route    30.6                -30.0              global routes, hold left
route           46.1                10.0               the flow's extraction
final           46.0                10.0               the flow's extraction
==============  ==================  =================  ==============================

Placement is timed with ideal clocks and misses by 51.5 ps (TNS -92.7 ps)
before the tree and its repair. Global routes read hold 30 ps short at FF, the
estimate that is no longer repaired, and the routed layout is back at +10.0 ps.
Sign-off's extraction reads the final layout a little differently (section
Sign-off).

The final layout holds 22,502 cells of the top's own besides fill and taps,
among them 2,190 hold buffers and 7,849 buffers of the electrical and setup
repairs (``placed_cells.txt`` and ``hold_buffers_rxdsp_FF.txt`` of
``make layout-reports``). Run U6 had 28,024, with 5,264 hold buffers.

ECO
~~~

Both levels end with the same ECO stage (``flow/eco.tcl``), which starts from
the routed database. It writes the DEF, extracts the wires in OpenROAD as
sign-off does, and counts setup and hold misses over SS and FF and electrical
misses with the test controls free. A level may first make edits of its own:
the top sizes the trunk's balance buffers (section Clock). If nothing is
missed and nothing edited, the database goes on unchanged. Otherwise the stage
repairs each class that misses (electrical, then setup, then hold with the HB
delay cells freed), keeps every unchanged cell where it is, legalizes the new
and resized ones, takes the wires off every net that they touch and reroutes
them incrementally, and fails if the router leaves a violation. Its result is
extracted the same way and counted again, and the stage fails unless that
count finds nothing left. ``reports/eco.txt`` lists every added and resized
cell.

The flow's own extraction is not used here. On the top it read the register
tree's long wires 19 to 35% faster at FF than sign-off, and run U7 failed hold
by 1.9 ps on two read-back paths from tile 6 that the flow read at +11.9 ps.

The tool's own hold repair, run there with a margin of 5 ps, padded 1,747
paths to mend four, so the ECO mends hold itself: one ``HB1xp67`` goes ahead
of each endpoint under the floor, round by round. The floor is 0 in the tile
and 5 ps at the top, where flat timing reads the read-back paths about 1 ps
worse than the top alone.

On the final layouts the tile's ECO finds nothing to repair. The top's
resizes one buffer, ``clk_balance21408``, from ``BUFx4`` in LVT to RVT (which
alone put the read-back paths from tile 6 at +2.5 ps), adds four ``HB1xp67``
on the four endpoints under 5 ps, and reroutes ten nets with no violation. Its
second count reads setup at +44.2 ps and hold at +5.8 ps.

Flat timing
~~~~~~~~~~~

The tile's views leave out the paths inside the tiles. ``make flat-timing``
reads the top's and the tile's final netlists and their wires, which
``scripts/extract_def.tcl`` extracts from each final DEF in OpenROAD as
sign-off does, the tile's once for each tile under its instance path
(``read_spef -path``). It times
both modes at SS and FF and writes ``build/rxdsp/flat/flat_timing.txt``: the
worst slack of the whole design, the worst setup slack into the DFE loop
register of each tile (``u_tileN/u_dfe_loop.last_level*``) and the five worst
paths across the tile boundary on each side. It fails when a file is missing
or a tile or a path is not found.

The tiles are alike, so the loop, which lies inside one tile, has the same
slack in all eight. The flat timing of the final top (run F3, commit cbea34b)
gives, in ps:

========  =======  =======  =======  =======  =======  =======  =======  =======
mode      tile 0   tile 1   tile 2   tile 3   tile 4   tile 5   tile 6   tile 7
========  =======  =======  =======  =======  =======  =======  =======  =======
func SS   368.5    368.5    368.5    368.5    368.5    368.5    368.5    368.5
func FF   650.2    650.2    650.2    650.2    650.2    650.2    650.2    650.2
========  =======  =======  =======  =======  =======  =======  =======  =======

The loop's two ends share the tile's clock pin, so the spread of the pins
cancels. Over the whole design F3 reads:

======  ============  ============  ===============================
mode    setup, SS     hold, FF      worst across a tile's edge
======  ============  ============  ===============================
func    25.8          3.1           176.2 setup, 5.2 hold
shift   695.5         3.1           8393.6 setup, 5.2 hold
======  ============  ============  ===============================

The whole design's worst setup path lies inside a tile, in the demapper, as
in the tile's own ECO count (+25.8 ps). Its worst hold path (+3.1 ps) does not
cross a tile's edge; the tile's own sign-off reads +6.8 ps inside the tile.
The worst setup path across a tile's edge runs from a tile's ``rd_data`` to
the read-back, and the worst hold path from ``scan_in`` to a tile's first scan
flop.

Sign-off
~~~~~~~~

The figures of the routed top, from its whole sign-off, are (runs U9 of
release 1.0, commit cbea34b, U11 of release 1.1, layouts of commit ae2af50,
and U12 of release 1.2, commit 49c20fe; all in ``runs/``):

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

In 1.1 the ECO stage reads the wires ahead of the constraints, as sign-off
does (the port budgets count from the register nearest the mean clock arrival
on those wires), and the top has a second ECO pass that repairs hold at FF
with that corner alone loaded, since sign-off's reference register at FF alone
differs from the one that a session with both corners picks. Its result is
counted at SS alone, FF alone and both together, with no miss allowed
(``make eco-top``).

In 1.2 the hold repairs after the tree (on estimated wires) and after routing
(on the flow's own extraction) aim at 0 ps and leave the nets from the tiles'
outputs to the registers that capture them (``flow/top/tile_paths.tcl``) to
the ECO, which repairs hold on sign-off's extraction. Both estimates put the
read-back registers' gated leaf nets later than sign-off's extraction does,
and in 1.1 the routed repair had padded 798 such paths, 771 of them without
need. The top's hold buffers fell from 2,732 to 878; the ECO added 39.

The verdicts of each run, and what failed, are in ``runs/README.rst``.

The 1.125 GHz grade
-------------------

The grade (levels ``rxdsp_tile_1125`` and ``rxdsp_1125``, ``GRADE=1125``)
runs the same flow on the same floorplan at 888 ps. Its settings are those
above plus ``flow/tile/grade_1125.tcl`` and ``flow/top/grade_1125.tcl``, and
its constraints take the period and the tile's input budgets from
``constraints/grade.tcl``.

Tile
~~~~

Synthesis at 888 ps gives 22,590 cells (4,888 registers, 6,387 um2 of area),
against 22,823 at 941 ps, and meets the clock by 1 ps on its own estimate.
The floorplan keeps the released outline of 120.096 x 100.44 um: the core is
given as 2,184 sites by 364 rows rather than sized from the netlist, and the
floorplan check then holds the die to that outline and reports the starting
utilization (60% again, since the cell area is 3,709 um2 against 3,721).
Pins, SRAM places, grid and the four scan chains are those of the 1.0625 GHz
tile. Placed with scan flops, clock gates, OCV and uncertainty, before the
tree, the worst setup slack at SS is +10.0 ps (+8.4 ps at 941 ps). Routed and
signed off (T10), the tile reads +30.5 ps of setup at SS and +1.0 ps of hold
at FF, on ``scan_in[0]`` at its budget of -11 ps, and 22.14 mW at TT.

The SRAMs' clock offset, measured on the routed tile (``make sram-paths``):

=======  ===============  ==============  ==============  ===============  ==============
corner   SRAMs ahead of   write setup     write hold      read setup       read hold
         the registers
=======  ===============  ==============  ==============  ===============  ==============
SS       60.2 ps          +274.8 ps       +94.8 ps        +590.3 ps        +108.9 ps
FF       35.1 ps          +544.5 ps       +21.1 ps        +609.2 ps        +141.5 ps
=======  ===============  ==============  ==============  ===============  ==============

The SRAM model asks 50 ps of hold at every corner, so the 35.1 ps offset at
FF is what keeps the write paths at +21.1 ps of hold, and its 60.2 ps at SS
costs the write paths setup that they can spare.

Top
~~~

The top's outline, strips, channels and tile places are unchanged. Placed,
it reads +15.8 ps of setup at SS before the tree, and +27.2 ps once the grid
below was in place.

Power feed. At 888 ps a tile draws 22.14 mW (T10) and the top 193.1 mW in all
(U13). On release 1.2's layout, with every tile at 22.8 mW, the 1.0625 GHz
grid and bumps read 2.01% (VDD) and 2.07% (VSS), over the 2% limit. The worst
node is a tile's load point, which sign-off puts on the tile's centre line.
About 60% of that drop lies between the bumps and the M9 and M8 straps over
the centre line, and the rest along M7 and M6 to the load. VSS fares worse
because its M7 strap runs 0.8 um beside the centre line. Bumps alone could not
hold the drop well below the limit: the best pattern tried read 1.95% and
1.93%, and even a feed at every M9 strap every 5.4 um left 1.21% and 1.58%.
M8 and M9 carry no signals, so the grade widens them (M8 to 2.0 um, its
widest, and M9 to 4.0 um) and stands the bumps in columns over the tiles'
centre lines, on every second pair of M9 straps, VDD and VSS in turn every
27 um down each column, with each VSS row midway between two VSS M8 straps,
since a bump reaches M8 only through the V8 arrays. That gives 60 bumps a
rail (``scripts/bump_sources.py --pattern columns``). U13 reads 1.20% (VDD,
at ``u_tile0``) and 1.57% (VSS, at ``u_tile3``), estimates that rest on the
specification's 2 mW for each SRAM.

ECO. Three settings of the grade's ECO came from the first runs:

* The delivered views read the output ports' hold up to 26 ps below the
  top's own timing at FF, since a consumer has no common-path credit with
  the register that the budgets count from and derates the views' arcs
  again. ``fec_data`` read -0.9 ps in the consumer check, so the pass at FF
  pads output ports below 30 ps.
* The first pass padded ``adc_data`` inputs at 4.9 ps of hold with a delay
  cell of 56 ps at SS and broke their setup (-8.6 ps on 19 inputs). An
  endpoint with less than 70 ps of setup slack now keeps hold slack from 3 ps
  up and otherwise takes a faster buffer, and the pass at FF alone repairs
  below 2 ps.
* Hold repair before routing had left some ``adc_data`` inputs with 23 to
  27 ps of hold at FF and under 10 ps of setup at SS. The ECO swaps their
  delay cells to SLVT, whose delay falls about three times as much at SS as
  at FF, until they have 20 ps of setup or hold would drop below 5 ps (51
  cells).

The ``adc_data`` capture window stays the tightest place: U13 reads +6.5 ps
of setup at SS there, and the consumer check +2.4 ps.

Results
~~~~~~~

=====================================  =====================  =====================
figure                                 1.0625 GHz (1.2)       1.125 GHz (1.3)
=====================================  =====================  =====================
tile setup at SS, hold at FF           +38.7, +11.2 ps (T8)   +30.5, +1.0 ps (T10)
top setup at SS, hold at FF            +16.9, +5.1 ps (U12)   +6.5, +3.0 ps (U13)
flat timing, setup SS / hold FF        +16.9 / +5.1 ps (R9)   +6.4 / +3.1 ps (F10)
DFE loop, each tile, SS                +411.6 ps (R9)         +311.1 ps (F10)
static drop, tile                      0.46% (T8)             0.48% (T10)
static drop, top                       1.92% / 1.97% (U12)    1.20% / 1.57% (U13)
power at TT, tile and in all           21.70, 188.8 mW        22.14, 193.1 mW
SLVT share, tile and top               15.2%, 9.0%            8.0%, 11.4%
placed cells, tile, top, in all        24,413, 23,130,        24,078, 23,014,
                                       218,434                215,638
hold buffers, tile and top             629, 878               199, 887
tiles' registers less the top's mean   -14.9 to -2.4 (SS),    -9.5 to +6.2 (SS),
                                       +3.3 to +13.1 (FF)     -3.4 to +10.5 (FF)
=====================================  =====================  =====================

The 1.0625 GHz figures of flat timing come from R9, whose flat timing counts
the top's port budgets from the top's own registers; release 1.2's F7 read
+22.5 ps of setup from a mean that took in the tiles' registers.

The compact derivative
----------------------

The derivative (levels ``rxdsp_tile_compact`` and ``rxdsp_compact``,
``GRADE=compact``) is the 1.0625 GHz design at 941 ps with the released RTL
and every budget of release 1.2, in smaller outlines. Its settings are those
above plus ``flow/tile/grade_compact.tcl`` and ``flow/top/grade_compact.tcl``.
What is not named here (scan, clock trees, hold repair before routing, views,
delivery) runs as in the sections above.

Tile outline
~~~~~~~~~~~~

The released outline counted the SRAMs with the cells at 60%, and its rows
ended 48% full. The derivative sizes the standard-cell rows (the core less the
SRAMs and the rows cut 2.16 um around them) for 65% starting utilization of
the frozen netlist's cells, taps and hold reserve. This departs on purpose from
the rule that fixed the released outline, which keeps it. Measured on the
frozen netlist at the floorplan:

======================================  ===============
item                                    area (um2)
======================================  ===============
cells, with scan flops                  3,720.5
hold reserve (1,056 x 0.0729)           77.0
taps (965 x 0.0292)                     28.1
cells, taps and hold reserve            3,825.6
rows at 65%                             5,885.6
two ``fakeram7_64x256``                 3,112.2
rows cut around the SRAMs               about 465
core                                    about 9,463
======================================  ===============

The height at 1.2:1 is 88.80 um, which rounds to an even 328 rows
(88.56 um), and the width is 1,968 sites (106.272 um). With the 1.08 um margins
the die is 108.432 x 90.72 um (9,837 um2, 18.5% under 1.2's 12,063 um2), 251
steps of 0.432 um wide. The rows as built hold 5,834.3 um2. The floorplan check
reads both figures for every tile:

=====================================  ======================  ==================
starting utilization                   1.2 (``rxdsp_tile``)    compact
=====================================  ======================  ==================
cells, taps, macros over the core      0.599                   0.737
cells, taps, hold over the rows        0.473                   0.656
=====================================  ======================  ==================

It holds the derivative to 0.65 of the rows within one point and fails on the
released outline with the derivative's settings (``make check-cases
GRADE=compact``, 0.473). The die ceiling of 10,000 um2 leaves room for
253 steps by 330 rows at most.

Tile floorplan
~~~~~~~~~~~~~~

The core (88.56 um) is lower than the two stacked SRAMs (93.6 um), so the
floorplan's rule for cores under 96 um applies. The input SRAM stays in the
south-west corner in ``MY``, pins facing east, and the output SRAM takes the
north-east corner in ``R0``, pins facing west (at 74.088, 41.04 um). The data
then flows from the south-west, where the write word enters, to the
north-east, where the read word leaves. The inputs stay on the south edge
east of the input SRAM and ``rd_en``, ``rd_addr`` and ``rd_data`` on the north
edge west of the output SRAM, about 71 um of each edge, a pin every 0.22 um
(south) and 0.30 um (north). Pins, grid, chains and tree settings are the
released tile's.

Placed with scan flops, clock gates, OCV and uncertainty, before the tree,
the tile reads +25.7 ps of setup at SS (the released tile +8.4 ps), worst in
the demapper (``u_demap.u_pair_a.r_d2[50]`` to ``da_d3[18]``). Global route
starts with 732 tracks of overflow on 311 gcell edges (1.2's tile: 110) and
ends with none, at 24.4% of the routing resources (17.6%). The congestion map
(``make congestion-tile``, ``runs/images/rxdsp_tile_compact_congestion.png``)
reads 58.9% on average outside the SRAMs, 82.9% at the 95th percentile and
one gcell at 100% (1.2's tile: 52.4%, 77.8%, two), and its hot spots are the
two SRAM pin faces. The floorplan therefore went to detailed routing as it is,
which ended with no violation.

Setup repair at placement makes 487 scan flops SLVT, and their fast
clock-to-output breaks hold on scan links within one clock branch at FF. That
was most of release 1.2's 163 shift-link hold buffers (run record of release
1.4). The derivative's hold stage puts each one back to LVT where every path
through it keeps 30 ps of setup at SS (``scan_flop_vt`` in the settings): 469
went back and 18 stayed. The tile's hold buffers fell from 373 to 301, those
on scan shift from 113 to 40.

Signed off (T13), the tile reads +34.2 ps of setup at SS and +10.6 ps of hold
at FF, 21.49 mW at TT and 0.61% of static drop. Its cells fill 66.9% of the
rows (3,900.5 um2). ``make sram-paths`` puts the input SRAM's clock 33.9 ps and
the output SRAM's 27.8 ps ahead of the registers' mean at FF, the write hold
at +20.7 ps at FF (with the SRAMs' 50 ps) and the write setup at +206.9 ps at
SS.

Top
~~~

The top keeps release 1.2's rules: two rows of four tiles in ``R0`` on the
0.432 um step, a south strip of 29.97 um, a row channel of 11.88 um, a north
strip of 24.03 um, column channels of 11.664 um and 1.08 um margins, at 2:1.
The die is 498.96 x 249.48 um (124,481 um2, 13.9% under 1.2's), the tiles
start at x = 15.12 um and step by 120.096 um, and the outermost tile clock
pins are 360.29 um apart (395.28 um in 1.2).

Power feed. Sign-off loads each tile at its centre, and the drop there depends
mostly on the straps nearest that point. The grid study I1 (sign-off's
``power`` and ``ir`` on the routed top with the tiles at 21.61 mW, changing
only the straps and bumps) read:

=============================================================  ============  ============
grid and bumps                                                 VDD           VSS
=============================================================  ============  ============
1.3's grid (M8 2 um, M9 4 um at 21.6 um) and bump columns      1.57%         1.79%
the same, M7 VDD and VSS straps 0.4 um either side of the      1.69%         1.67%
tiles' centre lines
the same, M7 at half the pitch (2.502 um)                      1.37%         1.52%
M7 either side of the centre lines, M9 at 20.016 um with a     1.23%         1.21%
pair astride each centre line
=============================================================  ============  ============

With 1.3's grid the drop is 1.79%, near the plan's estimate of 1.89%. The tile
with a bump column right over it read 9.2 mV and the one 23 um from a column
12.5 mV, and VSS was worse where its M7 strap ran 0.8 um from the centre line.
The last row is kept: M7 keeps its pitch (5.004 um, 24 in the tile step) with
both straps 0.4 um either side of each centre line, and M9 repeats six times in
the tile step (20.016 um) with a VDD and VSS pair astride each centre line.
The bumps stand on every second pair (``scripts/bump_sources.py --pattern
columns``), so every third column stands over a tile and the twelve columns
sit symmetrically from 26.8 to 472.2 um, 48 VDD and 60 VSS bumps. Halving the
M7 pitch would have taken twice the M7 tracks from signals, for less gain.

Closure. Placed before the tree, the final top read +79.0 ps of setup at SS
(+31.6 ps in a first build with the 1.125 GHz grade's grid). The
back end ran as for release 1.2, with the ECO's measured setup guard
(``hold_guard`` in the settings, below). The ECO put 62 delay cells on
read-back and snapshot endpoints, each with over 640 ps of setup. Signed off
(U15), the top reads +16.0 ps of setup at SS, on the reset synchronizer's
path to a read-back clock gate in the row channel, and +5.0 ps of hold at FF,
the ECO's floor. Its drop is 1.23% (VDD) and 1.20% (VSS) at ``u_tile1``, with
each tile at 21.49 mW (T14) and 186.6 mW in all.

ECO guard. Release 1.3's ECO let a delay cell onto an endpoint with 70 ps of
setup, and on two ``adc_data`` inputs the routed cell cost 64 ps. Legalization
had put it 10 um from its load, which doubled its cost, and the extracted
wires read again afterwards gave its driver's net its old short value. The
guard now times every endpoint on estimated wires before the cells and after
they are legalized, takes the difference from the endpoint's setup on the
extracted wires, and makes a cell the fast one, or takes it out where hold can
stand without it, if less than 10 ps would be left. The ECO's counts list every
endpoint behind a delay cell and fail under 10 ps (``make check-guard-case``
shows that failure). On 1.3's routed top the guard reads 63.9 and 71.1 ps for
the two cells. Only the derivative turns it on.

SRAM pins in the stream. The kit's SRAM LEF has pins 36 nm long, under M4's
44 nm. A pin that no route reaches, such as the 32 read bits that the tile
leaves open, stays a stub in the stream drawn from the LEF, and U14 failed
``drc`` on it (M4.W.5). The derivative draws each pin 44 nm long, into the
SRAM. The released grades' streams have the same stubs and are left as
delivered.

Results
~~~~~~~

=====================================  ======================  ======================
figure                                 1.0625 GHz (1.2)        compact derivative
=====================================  ======================  ======================
tile die                               120.096 x 100.44 um,    108.432 x 90.72 um,
                                       12,063 um2              9,837 um2 (-18.5%)
top die                                537.84 x 268.92 um,     498.96 x 249.48 um,
                                       144,637 um2             124,481 um2 (-13.9%)
tile placed, before the tree           +8.4 ps                 +25.7 ps
tile setup at SS, hold at FF           +38.7, +11.2 ps (T8)    +34.2, +10.6 ps (T14)
top setup at SS, hold at FF            +16.9, +5.1 ps (U12)    +16.0, +5.0 ps (U15)
flat timing, setup SS / hold FF        +16.9 / +5.1 ps (R9)    +16.4 / +5.1 ps (F11)
DFE loop, each tile, SS                +411.6 ps (R9)          +439.2 ps (F11)
standard-cell density of the rows      48.2% (T8)              66.9% (T14)
static drop, tile                      0.46% (T8)              0.61% (T14)
static drop, top                       1.92% / 1.97% (U12)     1.23% / 1.20% (U15)
power at TT, tile and in all           21.70, 188.8 mW         21.49, 186.6 mW
SLVT share, tile and top               15.2%, 9.0%             13.6%, 10.7%
placed cells, tile, top, in all        24,413, 23,130,         24,316, 25,078,
                                       218,434                 219,606
hold buffers, tile and top             629, 878                301, 818
tiles' registers less the top's mean   -14.9 to -2.4 (SS),     -13.5 to +1.6 (SS),
                                       +3.3 to +13.1 (FF)      -4.0 to +9.3 (FF)
tile input budgets, least guarantee    +25.8 / -2.9 ps (R9)    +21.6 / -1.0 ps
=====================================  ======================  ======================

Figures of the derivative come from the final layouts of commit db08e49 (T14,
U15, F11 and ``make layout-reports GRADE=compact``). The top holds 2,067
more repair buffers than release 1.2's (11,943), which is most of its growth
in placed cells; the cause was not traced.

The low-power top's clock aim and trim
--------------------------------------

The low-power top (``GRADE=lp``, ``flow/top/grade_lp.tcl``) aims the mean
clock arrival at its own registers at the arrivals that release 1.5
published (``constraints/clock_arrivals.txt``), so that a chip planned with
1.5 takes it without balancing its clocks again. Two stages do it:

* The tree stage builds the register trees and the trunk as before, then
  (``flow/top/aim.tcl``, in place of the balance) puts a trunk head and a
  register head side by side at the root, so that the register tree no
  longer sits behind the trunk's long net. It measures how a Vt swap of the
  register head moves the arrival at FF against SS (0.31 on release 1.7's
  layout), picks the register head, the register tree's first cell and a
  root chain by the estimated arrival at both corners, weighing most the part
  of the error that such a swap cannot take out, and then the trunk head that
  keeps the tiles' registers where the tree builder put them against the
  top's. ``hclk``'s first three levels are sized the same way. The stage
  reports to ``reports/cts_aim.txt``.
* The trim stage (``flow/top/trim.tcl``, between the ECO's last route and
  the final stage) reads the routed database with the wires as sign-off
  extracts them and times every Vt combination of ``clk``'s root cells (then,
  where more than 1 ps is left, the register head and two levels below) and
  of ``hclk``'s first two levels, keeping the least error that leaves every
  corner's worst setup and hold at 4 ps or more. Vt changes keep the
  footprint, so nothing moves or is routed again (``reports/trim.txt``).

``make preroute-check`` reads flat timing and the tile budgets on the tree
stage's netlist with placement-estimated wires, before routing; ``make
clock-paths`` splits each clock's arrival into cell and wire delay level by
level for 1.5's top and for the lp top after the tree stage, routing and the
trim; ``make compare-arrival`` compares the delivery's arrivals with the same
table.

Checks
------

``scripts/check_layout.tcl`` holds the settings and a database to the
targets, and fails on any miss:

* utilization 60% at the floorplan (hold reserve included), or for the
  compact derivative 65% of the standard-cell rows, with both readings
  reported, aspect ratios, strips and channels
* SRAM corners, orientations, grid and keep-outs
* pin edges and the clock pin at the south centre
* a tap within 30 um along both wells of every placed cell
* routing layers (M6 for the tile, M7 for the top)
* scan chains, each stitched from its input to its output on one clock, and at
  the top the 32 tile chains from ``scan_in[n]`` to ``scan_out[n]``

``make check-register-names`` reads the tile's RTL with Yosys's SystemVerilog
frontend, the reading of sign-off's RTL check, names each flip-flop after the
register that its process assigns, and fails unless every flop of the
synthesized netlist has the same name there (bits that synthesis removes as
unobservable, by its register record, are listed apart). It failed on release
1.0's RTL, whose unpacked register arrays that reading flattens (2,100 bits of
36 arrays, and 8 arrays read as memories); ``make check-names-cases`` repeats
that failure on every run.

``tests/cases/tile_bad_settings.tcl`` holds deliberately wrong settings, and
``make check-cases`` passes only if the check fails on them and on a missing
database. ``scripts/slvt_share.py`` counts the SLVT share of the cells (taps
and fill aside) in a netlist or DEF file, with a limit of 35%.

Make targets
------------

=======================  ====================================================
target                   does
=======================  ====================================================
``synth``                synthesis of both levels
``equiv``                equivalence of each netlist with its RTL
``floorplan``            floorplan and grid of both levels
``place``                placement of both levels, with the tile's views
``test-tree-top``        the top's chains by leaf and test control trees
``eco-top``              the top's trunk balance, ECO stage, hold pass at FF
                         alone and the counts at SS, FF and both
``tile-budget``          the tile's input budgets against the top's guarantee
``final-top``            the top's back end up to ``build/rxdsp/final.gds``
``views-top``            the top's LEF and Liberty views for integration,
                         measured and corrected against the top's timing
``flat-timing``          flat timing of the top with its eight tiles
``signoff-top-quick``    sign-off of the top's slack, limits and clocks
``checks``               layout checks of both levels, SLVT share, cases,
                         register names
``ci-flow``              synthesis, the tile up to global placement, checks
``ci-equiv``             equivalence of the tile after global placement
``equiv-final-tile``     equivalence of the final tile netlist with its RTL
``equiv-released-tile``  this tile RTL against release 1.0's, register by
                         register through their netlists
``cts-tile``             the tile's clock tree (and the stages before it)
``hold-tile``            the tile's hold repair
``global-route-tile``    the tile's global routes
``route-tile``           the tile's detailed routes
``eco-tile``             the tile's ECO stage and its second count
``final-tile``           the tile's fill, final database, netlist and GDS
``views-tile``           the tile's LEF and Liberty views from its routes,
                         measured and corrected against the tile's timing
``abstract-tile``        the same views from the placed tile
``layout-reports``       reports of the final layouts (``build/analysis/``)
``sram-paths``           the SRAMs' clock offset and worst write and read paths
``images``               the floorplan pictures (``build/images/``)
``congestion-tile``      the tile's congestion map at global route, as a
                         picture
``check-guard-case``     the ECO's count failing on a setup guard out of
                         reach (the compact derivative)
``handoff``              the delivery for chip integration (integration notes)
``signoff``              every level of one grade from an empty build,
                         sign-off and checks
``signoff-grades``       ``signoff`` for both grades
=======================  ====================================================

``make`` alone builds both levels to GDS, the top's views and flat timing.
Every target works on the 1.0625 GHz grade, on the 1.125 GHz grade with
``GRADE=1125`` or on the compact derivative with ``GRADE=compact``, whose
build folders, reports and pictures carry the suffix ``_1125`` or
``_compact``.

A stage is redone only when the content of its inputs changes, since each
stage depends on a hash stamp of its inputs (``scripts/stamp.py``).
