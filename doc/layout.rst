Woodruff-RXDSP layout
=====================

This page explains how the tile and the top are laid out from the synthesized
netlists up to placement, how the tile goes on to a routed and signed-off
layout, and where the sizes and margins come from. The plan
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

The tile goes on to a clock tree, routes and GDS (section Tile back end), and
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

For example, the tile netlist at N_TAPS = 7 (21,286 cells after synthesis) gives:

=====================================  ==============
item                                   area (um2)
=====================================  ==============
cells, with scan flops                 3,563.0
two ``fakeram7_64x256``                3,112.2
hold reserve (1,056 x 0.0729)          77.0
taps (1,263 x 0.0292)                  36.8
total                                  6,789.0
core at 60%                            11,315
=====================================  ==============

The height is the square root of 11,315 / 1.2, or 97.10 um, which rounds to 360
rows (97.20 um). The width is 1.2 times that, 2,160 sites (116.64 um). The die
is 118.80 x 99.36 um, and the output SRAM fits in the north-west corner.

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

After placement the tile goes through five more stages, each with a script in
``flow/tile/`` and a database of its own:

=================  ===========================================================
stage              what happens
=================  ===========================================================
cts                clock tree, SRAM clocks hung on it, setup repair at SS
hold               hold repair at SS and FF with the HB delay cells
global_route       global routes, setup and hold repair on them
detail_route       detailed routes, which must end with no violation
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

``scripts/gds_merge.py`` streams ``final.def`` in KLayout with the platform's
layer map and replaces every standard cell by its layout from the kit's GDS,
keeping the cells as instances. The kit has no layout of ``fakeram7_64x256``,
so the script draws one from its LEF pins (M4 metal, pin shapes and labels)
into ``build/rxdsp_tile/macros/`` and merges that. Sign-off then traces the
routes to the SRAM pins, but nothing inside the SRAM.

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
Sign-off, which times each corner alone, gives:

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

Power and IR drop rest on the specification's 2 mW for each SRAM, whose
Liberty has one typical view, so both are estimates. IR drop is fed at the
tile's supply pins, the nine M6 straps of each net.

Top
---

The die is 2:1. Its height is the sum of the strips, two tile rows and the
channel between them, and its width follows:

=========================  =========  ==================================
item                       size (um)  rule
=========================  =========  ==================================
south strip                29.97      111 rows
tile rows                  2 x 99.36  abstract of the placed tile
channel between rows       11.88      44 rows, at most 12 um
north strip                24.03      89 rows
core height                264.60
die                        533.52 x   margins of 1.08 um, width twice
                           266.76     the height
channel between columns    11.664     27 steps of 0.432 um
=========================  =========  ==================================

Tiles sit on a 0.432 um step, which is both a site (0.054 um) and an M5 track
(0.048 um), so that their pins meet the top's tracks. The four columns take
510.19 um and are centred, leaving 11.66 um at each side. Tiles 0 to 3 form the
south row and tiles 4 to 7 the north row, all in ``R0``. ADC ports are on the
south edge, with ``clk`` and ``rst_n`` at its centre, ``fec_data`` and
``fec_valid`` on the north edge, AHB-Lite with ``hclk`` and ``hresetn`` on the
west edge and the test ports on the east edge.

Signals route on M2 to M7. The grid has M1 and M2 rails, M7 straps (0.544 um
every 10.8 um) that cross the tiles and land on their M6 pins, and M8 and M9
straps of 1.6 um every 21.6 um. The vias from M6 to M7 and from M8 to M9 use a
wider cut pitch than the default, which breaks the cut spacing rule.

Top back end
------------

After placement the top goes through five more stages, each with a script in
``flow/top/`` and a database of its own under ``build/rxdsp/``:

=================  ===========================================================
stage              what happens
=================  ===========================================================
cts                register trees, trunk to the tiles, balance against them
post_cts           electrical, setup and hold repair at SS and FF
global_route       global routes, repair on them
route              detailed routes, repair on extracted wires
final              fill, final database, DEF, netlist and SPEF
=================  ===========================================================

``scripts/merge_gds.py`` then streams ``final.def`` with KLayout, taking the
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

======  ============  =========  ==============  =====  ================
corner  tile pins     insertion  register mean   gap    port registers
======  ============  =========  ==============  =====  ================
SS      188.0-198.7   179.9      385.5           -11.6  -9.7 to +8.4
FF      121.2-129.2   110.8      243.1           -6.6   -3.9 to +13.7
======  ============  =========  ==============  =====  ================

The figures are from the final layout on extracted wires, in ps. The balance
was struck on estimated wires (a gap of 2.3 ps at SS), and the routed trunk
came out a little faster than its estimate, so the tiles' registers see the
clock 12 ps ahead of the top's at SS. ``hclk`` has a tree of its own for the fabric registers.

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
the tile takes 1%. Each tile counts with the 21.7 mW of its own sign-off run:

======  ================  =====  ===================================
net     drop              limit  where
======  ================  =====  ===================================
VDD     1.93% (13.5 mV)   2%     load point of tile 1
VSS     1.97% (13.8 mV)   2%     load point of tile 3
======  ================  =====  ===================================

The total is 189.6 mW at TT, 173.6 mW of it in the tiles. The SRAMs inside the
tiles count with the specification's 2 mW each, so these figures are
estimates.

Repair and routes
~~~~~~~~~~~~~~~~~

Case analysis holds ``scan_en`` and ``test_mode``, so their nets show no slew.
The electrical repair at placement and on the global routes takes it off and
builds their buffer trees like any other. Inputs that meet logic directly get
a ``BUFx4`` first, since synthesis leaves those that feed clock gates and the
tiles without one. Setup is repaired with a margin of 25 ps before routing and 10 ps after it.
The router ends with no violation, and two rounds of repair on extracted wires
follow it.

==============  ==================  =================  =======================
stage           setup WNS at SS     hold WNS at FF     timed with
==============  ==================  =================  =======================
place           21.8                                   ideal clocks
post_cts        35.4                10.2               estimated wires
global_route    18.3                9.9                global routes
route, final    15.5                6.5                extracted wires
==============  ==================  =================  =======================

TNS is 0 at every stage. The final netlist holds 27,000 cells besides fill and
taps, among them some 8,400 buffers of the electrical and setup repairs and
6,700 hold buffers, and the die is 70% used, tiles included. Hold is repaired
with a margin of 10 ps, since sign-off read scan paths between read-back
registers 1 ps from failing at FF with 5 ps.

Two repairs needed help. Branches of the ``scan_en`` tree that ran along the
north strip met the slew limit on estimates and missed it by 90 ps once routed,
so after the electrical repair every buffer of the ``scan_en`` and
``test_mode`` trees is at least a ``BUFx6f``, and later repairs leave both
trees alone. Setup repair also rebuilt the logic behind a few AHB inputs and
took their port buffers out, so every buffer on an input port is kept from it.

Flat timing
~~~~~~~~~~~

The tile's views leave out the paths inside the tiles. ``make flat-timing``
reads the top's and the tile's final netlists, the top's SPEF and the tile's,
which ``scripts/extract_spef.tcl`` extracts from the tile's final database,
once for each tile under its instance path (``read_spef -path``). It times
both modes at SS and FF and writes ``build/rxdsp/flat/flat_timing.txt``: the
worst slack of the whole design, the worst setup slack into the DFE loop
register of each tile (``u_tileN/u_dfe_loop.last_level*``) and the five worst
paths across the tile boundary on each side. It fails when a file is missing
or a tile or a path is not found.

The tiles are alike, so the loop, which lies inside one tile, has the same
slack in all eight:

======  ============================  ============  ============================
mode    DFE loop setup, each tile     whole design  worst across a tile's edge
======  ============================  ============  ============================
func    359.9 (SS), 647.1 (FF)        22.5 / 6.5    176.6 setup, 22.7 hold
shift   9418.9 (SS), 9706.1 (FF)      713.8 / 6.5   8386.7 setup, 22.7 hold
======  ============================  ============  ============================

Figures in ps; the whole design gives the setup slack at SS and the hold
slack at FF. The whole design's worst setup path lies inside tile 0, in the
demapper. The worst setup path across a tile's edge runs from the feeder's
``wr_data`` to tile 7, and the worst hold path from ``scan_in`` to a tile's
first scan flop.

Sign-off
~~~~~~~~

The figures of the routed top, from its whole sign-off (run U5 in
``runs/``), are:

=====================  ==========  ============================================
figure                 value       limit
=====================  ==========  ============================================
setup slack, SS        15.4 ps     0
hold slack, FF         7.7 ps      0
clock latency, SS      393 ps
clock skew             30 ps
port register spread   17.4 ps     5% of the period (47 ps)
static drop            1.97%       2% (an estimate)
=====================  ==========  ============================================

The verdicts of each run, and what failed, are in ``runs/README.rst``.

Checks
------

``scripts/check_layout.tcl`` holds the settings and a database to the
targets, and fails on any miss:

* utilization 60% at the floorplan (hold reserve included), aspect ratios,
  strips and channels
* SRAM corners, orientations, grid and keep-outs
* pin edges and the clock pin at the south centre
* a tap within 30 um along both wells of every placed cell
* routing layers (M6 for the tile, M7 for the top)
* scan chains, each stitched from its input to its output on one clock, and at
  the top the 32 tile chains from ``scan_in[n]`` to ``scan_out[n]``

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
``final-top``            the top's back end up to ``build/rxdsp/final.gds``
``views-top``            the top's LEF and Liberty views for integration
``flat-timing``          flat timing of the top with its eight tiles
``signoff-top-quick``    sign-off of the top's slack, limits and clocks
``checks``               layout checks of both levels, SLVT share, cases
``ci-flow``              synthesis, the tile up to global placement, checks
``ci-equiv``             equivalence of the tile after global placement
``equiv-final-tile``     equivalence of the final tile netlist with its RTL
``cts-tile``             the tile's clock tree (and the stages before it)
``hold-tile``            the tile's hold repair
``global-route-tile``    the tile's global routes
``route-tile``           the tile's detailed routes
``final-tile``           the tile's fill, final database, netlist and GDS
``views-tile``           the tile's LEF and Liberty views from its routes
``abstract-tile``        the same views from the placed tile
``signoff``              every level from an empty build, sign-off and checks
=======================  ====================================================

``make`` alone builds both levels to GDS, the top's views and flat timing.

A stage is redone only when the content of its inputs changes, since each
stage depends on a hash stamp of its inputs (``scripts/stamp.py``).
