Woodruff-RXDSP layout
=====================

The block is laid out in two levels. The tile, ``rxdsp_tile``, is hardened
once and placed eight times by the top, ``rxdsp``, which adds its own logic in
two strips and the channels between the tiles. This page explains the
1.0625 GHz grade, from the synthesized netlists to the signed-off layouts,
and where its sizes and margins come from. Its tile is that of release 1.2
(commit 49c20fe, run T8), and its top was laid out again for release 1.9
(section Release 1.9 below). The 1.125 GHz grade, the compact derivative and
the low-power layout follow, each by what it changes. The plan is in the
specification (sections Floorplan and Timing budgets), and the runs that led
to each setting are in the run records.

Flow
----

Both levels go through the same stages, and each stage saves a database under
``build/rxdsp_tile/`` or ``build/rxdsp/``:

=================  ===========================================================
stage              what happens
=================  ===========================================================
synthesis          slow-corner netlist with LVT, RVT and SLVT cells
floorplan          scan swap, outline, macros, taps and pins
pdn                power grid, checked for connection
global_place       timing-driven global placement, scan chains stitched
place              electrical and setup repair, detailed placement
cts                clock trees (the tile's SRAM clocks, the top's trunk and
                   balance), setup repair at SS
hold               (tile) hold repair at SS and FF with the HB delay cells
test_tree          (top) scan chains restitched by clock leaf, ``scan_en``
                   and ``test_mode`` trees
post_cts           (top) electrical, setup and hold repair at SS and FF
global_route       global routes, repair on them
detail_route       detailed routes, which must end with no violation (the
                   top's stage is ``route`` and repairs on extracted wires)
eco                repair on wires extracted as sign-off extracts them
final              fill, final database, DEF, netlist and extracted wires
=================  ===========================================================

The GDS is streamed from ``final.def``, and the tile then writes the views
that the top places. Settings live in ``flow/tile/settings.tcl`` and
``flow/top/settings.tcl``, grouped by stage, and a derivative adds a file of
its own beside them. Scripts find the SRAMs, tiles and flops by name patterns
and masters from these files, so no coordinates are typed in. A stage is
redone only when the content of its inputs changes, since each stage depends
on a hash stamp of its inputs (``scripts/stamp.py``). From the clock tree on,
every stage reads the constraints with ``::clock_tree_built`` set, so that the
port delays count from the registers' mean clock arrival, and from the hold
repair on, SS and FF are loaded together.

Release 1.9
-----------

Release 1.9 changes the top's RTL, so every top is laid out again while the
tiles keep their layouts (each tile's extracted wires and netlist are those
it was released with). A new layout of a top moves more than its logic, and
three of the flow's settings now hold what a chip was planned with:

* The pin placer follows the netlist, and the new netlist moved 1,076 pin
  shapes of the 1.0625 GHz top (G1). The floorplan therefore places every pin
  from a table of the abstract that the top replaces
  (``constraints/pins_*.txt``, written by ``scripts/pin_table.py`` from
  release 1.5's LEFs of both grades and release 1.4's compact LEF), and the
  low-power top takes the 1.0625 GHz table.
* Every top's ECO pads output ports below 30 ps of hold at FF. A consumer of
  the views has no common-path credit with the register that the budgets
  count from, and the first new 1.0625 GHz top read -0.6 ps on
  ``fec_data[104]`` there (G1). The 1.125 GHz grade and the low-power top had
  this floor already.
* The low-power top keeps 20 ps of setup on its inputs by swapping their
  hold padding to SLVT, as the 1.125 GHz grade does. Its first new layout
  gave a consumer 25 ``adc_data`` inputs up to 4.8 ps short at SS (G2).
* The 1.0625 GHz top pads the tiles' coefficient pins below 30 ps of hold at
  FF. Its flat timing read 16.93 ps on ``coef_ffe[70]`` of ``u_tile0``
  against the tiles' 20 ps input hold budget (G8), where the top's own timing
  read 22.3 ps. The other tops kept their tile budgets without it.

Every stream now draws the SRAM pins 44 nm long, as the ECO of release 1.5
did (section The SRAM pin ECO), so the grades need that ECO no longer. The clock
trees are built again on each placement, so the arrivals move (integration
notes, section Release 1.9); only the low-power top aims at published ones.
The figures of each new top are in the release notes.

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
the taps of the first. The netlist frozen with the RTL (N_TAPS = 9, 22,548
cells after synthesis) gave:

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
die is 120.096 x 100.44 um (12,063 um2). The outline was frozen with the RTL
and is a goal of the tile's sign-off, which fails if the die grows. Later
netlists keep it, given as 2,184 sites by 364 rows.

SRAMs
~~~~~

The input SRAM sits in the south-west corner in orientation ``MY``, so that
its west-edge pins face east. The output SRAM sits in the north-west corner in
``R180``, pins facing east as well. Each is moved off its corner by whole rows
until its signal pins lie on M4 tracks, which takes up to eight rows
(2.16 um). Rows are cut 2.16 um around each SRAM, which keeps cells out of the
pin fan-out.

On a core lower than 96 um the output SRAM goes to the north-east corner in
``R0``, facing west. Two SRAMs take 93.6 um, and the steps to the tracks up to
4.3 um more, so a core just over 96 um can still be too low for both.

Pins, grid and budgets
~~~~~~~~~~~~~~~~~~~~~~

Inputs enter on the south edge on M5, except ``rd_en`` and ``rd_addr``, which
enter on the north edge beside ``rd_data``, ``seg_done`` and ``done_half``.
``corr_data`` and ``scan_out`` also leave on the south edge, because they go
to the snapshot logic and the test ports in the top's south strip. ``clk`` is
fixed at the centre of the south edge, and the pin edges over each SRAM are
closed.

Signals route on M2 to M6 (M1 is left to the cells' own pins), and clocks on
M4 to M6. The grid has rails on M1 and M2 at 0.54 um, M5 straps of 0.12 um
every 5.4 um and M6 straps of 0.288 um every 10.8 um, which are the tile's
supply pins. The M5 straps cross the SRAMs and take their M4 supply pins with
vias.

Every tile port is registered inside the tile next to its pin, and every path
between the top and a tile runs from flop to flop in one cycle. We give the
top 60% of the period on its side (565 ps of input and output delay at
941 ps), because that side crosses up to 500 um of the die, and the tile 40%
(346 ps after uncertainty), which is ample for a pin buffer and a short wire.
The same shares hold in shift mode at 10 ns. The minimum input budgets are
what the top guarantees at the tile's pins, less 10 ps: 20 ps for the
functional inputs and -11 ps for ``scan_in`` at the tile's mean arrival
(specification, Timing budgets). ``make tile-budget`` checks them on the final
layouts (least guarantee +25.8 ps and -2.9 ps, R9).

Scan
~~~~

Synthesis maps every flop to a ``DFFHQNx1`` to ``x3`` (``DFFHQx4`` and the
other flops without a scan twin are barred). Right after reading the netlist,
the floorplan stage swaps each of them for the ``SDFHx`` of the same size and
threshold, and ties ``SE`` to ``scan_en``. Both cells have only ``QN``, so the
swap keeps the polarity, and the floorplan is sized with the scan flops
already in it. The synchronizer flops (``u_reset_sync_*`` and
``*u_sync_*``) are left as they are, so that no chain starts or ends on a
synchronizer stage.

After global placement the flops are cut into four chains by location. Each
chain takes a band of columns and snakes through it in rows of 2.16 um, from
``scan_in[c]`` to ``scan_out[c]``, whose tie cell is removed. Once the clock
tree stands, the clock tree stage restitches each chain leaf by leaf
(``flow/common/scan_leaves.tcl``), keeping its flops and its two ends, so that
neighbours on a chain share a clock leaf. 294 changes of leaf remain along
the chains, mostly across clock gates. Each scan port gets a ``BUFx2`` of its
own, placed on the first or last flop of its chain, because sign-off wants a
buffer between every switching port and the logic. The output buffer also
keeps the long wire to the south edge off the last flop, whose ``QN`` drives
functional logic as well. Since the flops have only ``QN``, every stage
inverts, and a test pattern must allow for that. ``make ci-equiv`` proves that
the chains do not change the function while ``scan_en`` is low, with
``scan_out``, which the RTL ties low, left out of both designs.

Clock tree
~~~~~~~~~~

``clk`` reaches 4,888 flops, partly behind the ICG clock gates. The tree is
built from LVT ``BUFx12f`` cells under a ``BUFx16f`` root, with at most 24
sinks a leaf, a skew bound of 20 ps and a slew aim of 50 ps at the sinks,
which keeps the clock pins well under the 60 ps that sign-off allows at TT.
Clock wires are estimated on M5 (19 ohm/um, where the platform's default is
51), since the tree routes on M4 to M6. The routed network has 310 cells and
7,389 um of wire (B1).

The SRAMs are taken off the clock while the tree is built. Left on, they
would get a branch of their own, clocked far earlier than the registers.
Afterwards each SRAM clock pin gets a ``BUFx12f`` of its own, hung two buffers
above the leaf nearest the SRAM (``clock_macro_levels``). Note that the leaf
is searched through buffers only, since a leaf behind a clock gate would gate
the SRAM. The SRAMs are then clocked 33.1 ps ahead of the registers' mean at
FF, where hold binds, and 56.8 ps ahead at SS, which the write paths pay in
setup (they keep +278.6 ps, and the read paths +142.1 ps of hold at FF).

Hold
~~~~

The SRAM Liberty asks for 50 ps of hold at every corner. The kit's
``HB1xp67`` to ``HB4xp67`` are barred from all repair but hold repair, since
setup and electrical repair would take them for buffers. Hold is repaired
with both corners loaded, to a margin of 12 ps. The extracted wires take up
to 7 ps of it on input paths, and flat timing reads hold 4 to 6 ps worse
inside a block than alone. Before the tree, input ports that meet logic
directly get a ``BUFx2``, for the same reason as the scan ports. The released
tile holds 629 hold buffers (``make layout-reports`` on the released layout):

=============  =========  ==================================================
class          buffers    what they pad
=============  =========  ==================================================
tile inputs    411        the 12 ps margin on top of the 20 ps budget
scan shift     163        links between leaves, mostly across clock gates
SRAM inputs    38         the shortest SRAM input paths, beyond the offset
other          17         read-back paths inside the tile
=============  =========  ==================================================

Routes, fill and GDS
~~~~~~~~~~~~~~~~~~~~

Global routing holds back 25% of each layer. The detailed routes must end
with no violation, and the stage fails otherwise (124,520 um of wire in T8).
Filler cells of the three thresholds fill every gap after routing, since
they carry only the rails, and every n-well then reaches a tap.

``scripts/merge_gds.py`` streams ``final.def`` in KLayout with the platform's
layer map and replaces every standard cell by its layout from the kit's GDS,
keeping the cells as instances. The kit has no layout of
``fakeram7_64x256``, so ``--draw`` gives it one from its LEF pins (M4 metal,
pin shapes and labels), and sign-off traces the routes to the SRAM pins but
nothing inside the SRAM. The tile's run reads the kit's GDS files in name
order and writes its tree from a copy (``--copy-tree``), as the released
stream was made, because either choice changes the bytes of the stream.

Views
~~~~~

``make views-tile`` writes the abstract LEF and one Liberty model for each
corner (SS, TT and FF) from the routed tile, timed on the wires that sign-off
extracts, with its clock tree. Each corner is written in a session of its
own, because with several corners loaded every view would get the slow
clock-to-output, and the models are written without port drivers, whose delay
would otherwise be counted into every arc. Each view is then timed at every
port against the tile's own derated timing (``scripts/view_arcs.tcl``) and
corrected by that port's optimism plus 0.5 ps. An output whose one arc cannot
serve both sides gets a second, faster arc for hold. ``make abstract-tile``
writes the same views from the placed tile with ideal clocks, for a top that
starts before the tile is routed. Both write ``build/rxdsp_tile/views/``, and
the last one run stands.

Results
~~~~~~~

The released tile's whole sign-off, run T8:

==============================  =========================  ====================
figure                          value                      limit
==============================  =========================  ====================
setup slack, SS                 +38.7 ps                   0
hold slack, FF                  +11.2 ps                   0
port registers from the mean    4.8 ps                     47 ps (5%)
IR drop, an estimate            0.46% (3.20 mV, VSS)       1%
power at TT, an estimate        21.70 mW (SRAMs 10.0 mW)
cell area, fill and taps aside  3,911 um2
placed cells                    24,413
==============================  =========================  ====================

The worst setup paths run inside the demapper's pair logic at a depth of 19
to 20 cells, bound by logic. Power and IR drop count each SRAM both with what
its Liberty states (about 3.0 mW in the workload) and with the
specification's 2 mW, which the sign-off limits add, so the SRAMs' 10.0 mW
hold 6.0 mW from the Liberty and 4.0 mW from the specification. IR drop is
fed at the tile's supply pins, the nine M6 straps of each net.
``runs/images/rxdsp_tile.png`` shows the tile.

Top
---

Outline
~~~~~~~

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
515.38 um and are centred, leaving 10.15 um of core at each side. This
outline was frozen with the RTL and is a goal of the top's sign-off. Tiles 0
to 3 form the south row and tiles 4 to 7 the north row, all in ``R0``. ADC
ports are on the south edge, with ``clk`` and ``rst_n`` at its centre,
``fec_data`` and ``fec_valid`` on the north edge, AHB-Lite with ``hclk`` and
``hresetn`` on the west edge and the test ports on the east edge. Signals
route on M2 to M7.

Channels and feeds
~~~~~~~~~~~~~~~~~~

The tiles block M1 to M6, and M7 is the only signal layer over them, so every
horizontal wire of the top runs in the strips or in the 11.88 um channel
between the tile rows. A first global route overflowed by some 55,000 tracks
in that channel (run U1). Three measures take the overflow away:

* The column channels and the side strips beside the tiles have no rows. The
  floorplan removes them with their taps, but for a window of 4.32 um at the
  clock trunk's middle buffers, since repair buffers that stood there drew
  their nets up and down the channels.
* Global placement fills the row channel to 15% at most, under a partial
  blockage that goes again once the cells are placed. The read-back registers
  of the south tiles stay there, next to their pins, and the OR trees go
  north.
* Every input on the south edge of a north-row tile (1,284 pins, mostly
  ``wr_data`` and ``coef_ffe``) gets a ``BUFx6f`` of its own in the south
  strip under the south-row tile beneath the pin. Its wire climbs straight up
  on M7, and repair keeps off that net. Left alone, these buses ran as buffer
  chains along the row channel.

Clock
~~~~~

``clk`` enters at the south centre. The tree builder first builds the trees
of the top's own registers and clock gates on both clocks, with the tiles'
clock pins taken off the net, so that it neither balances them on its macro
tree nor buffers them again. A ``BUFx24`` at the port then drives that tree
and the trunk. The trunk runs along the south strip to the two channels
between tile columns 0 and 1 and between 2 and 3. In each, a buffer halfway
between the rows feeds one buffer under each row, which drives the two tile
pins of that row (the centre of each tile's south edge). Every pin is then
about the same distance from the root.

The tiles' own registers see the clock later than their pins by the
insertion delay inside the tile, which the tile's Liberty views give as
``max_clock_tree_path``. Buffers go ahead of the register tree or of the
trunk, one at a time, until the mean arrival at the top's registers is within
3 ps of the tile pins plus that insertion at SS. The routed trunk comes out
faster than its estimate, so the ECO stage sizes the balance buffers again on
extracted wires, for the least gap over SS and FF (``flow/top/eco.tcl``). The
released top has one balance buffer ahead of the trunk, on a 270 um net, and
one ahead of the register tree. ``make layout-reports`` gives the arrival of
every register group and each tile's offset (``clock_groups_SS.txt`` and
``clock_groups_FF.txt``, on the released layout):

======  ===============  =====================================  ==================
corner  tile pins (ps)   tiles' registers less the top's mean   port registers
======  ===============  =====================================  ==================
SS      196.4 to 209.0   -14.9 to -2.4 ps                       -5.9 to +11.0 ps
FF      129.2 to 139.0   +3.3 to +13.1 ps                       -6.4 to +5.3 ps
======  ===============  =====================================  ==================

The mean arrival at the top's ``clk`` registers is 409.6 ps at SS and
251.7 ps at FF, and at the ``hclk`` registers 188.4 ps and 115.0 ps. These
are the arrivals that release 1.5 published. The port registers must stay
within 5% of the period of that mean at every corner. The trunk is mostly
wire and the register tree mostly cells, so the gap to the tiles changes sign
from SS to FF and one balance buffer cannot close both corners. The trunk's
two lead buffers see the clock 3.7 ps apart at SS at the end of the balance
net, and the nets under the south row (149 and 153 um) are longer than those
under the north row (134 um), so tiles 0 and 1 are latest and tiles 6 and 7
earliest. ``hclk`` has a tree of its own for the fabric registers.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails on the rows, M7 straps of 0.544 um that cross
the tiles and land on their M6 straps, M8 straps of 1.6 um every 10.8 um and
M9 straps of 1.6 um every 21.6 um. M8 and M9 carry no signals. The V6 arrays
onto the tiles use a cut pitch of 0.34 by 0.08 um, the V6 cuts in the stacks
from the rails 0.08 um and the V8 arrays 0.114 um, since the default arrays
break the cut spacing rules. The rows removed from the column channels take
their rails with them.

The M7 straps repeat 24 times in the tile step (131.76 / 24 = 5.49 um), so
every tile sees the same straps, and a VDD strap runs over each tile's centre
line. The drop analysis of sign-off loads each tile as one current at its
centre, on the tile's thin M6 straps, so the straps nearest that point weigh
most. A tile spreads its load over its own grid, so one point is
pessimistic.

Sign-off feeds the grid at bumps rather than over every strap. Bumps of 16 um
stand on the M9 straps in rows 27 um apart that take VDD and VSS in turn,
each on every second strap of its net, so each rail has a bump every 43.2 by
54 um (65 for VDD, 48 for VSS). Each bump feeds its strap at three points
under the pad. ``scripts/bump_sources.py`` writes these points from the final
DEF into ``signoff/rxdsp.toml``. The static drop must stay within 2% at the
top, since the tile takes 1%. Each tile counts with 21.7 mW, its figure in
release 1.0's sign-off. U12 reads 1.92% on VDD (13.4 mV, at the load point of
``u_tile1``) and 1.97% on VSS (13.8 mV, at ``u_tile3``), with 188.8 mW at TT
in all, 173.6 mW of it in the tiles. Both figures are estimates, since they
rest on the SRAMs' power.

Test controls
~~~~~~~~~~~~~

``scan_en`` reaches 4,294 sinks at the top: the scan flops and clock gates of
the three strips, the four south tiles' pins and the feed buffers of the four
north tiles. ``test_mode`` reaches twelve: the eight tiles and the bypass
cells of the two reset synchronizers. Case analysis holds both, so repair
sees no slew on them. Trees that electrical repair built for them grew 30
buffers deep, and once the tree builder had moved the clock gates by more
than 100 um, two gates' ``SE`` pins ended over the 0.32 ns limit (run U6).

The test_tree stage therefore builds both trees itself after the clock tree,
when the gates have their places (``flow/top/test_tree.tcl``). It removes any
buffers on the two nets, cuts the sinks by location into leaves of at most 24
sinks within 40 um (half perimeter), puts a ``BUFx6f`` at the centre of each
leaf, and groups the leaf buffers four at a time within twice the span, level
by level, with ``BUFx12f`` cells. A load further than 60 um from its driver
is reached through ``BUFx12f`` repeaters on a straight line, and a buffer that
would land on a tile moves to the nearest strip or channel. A ``BUFx12f``
beside the east-edge pin, with its repeaters, drives the top of each tree.
The placement stage keeps the two nets from repair, and every net and buffer
of the finished trees is kept from it too. On the released layout, read on
sign-off's extraction at SS against the 320 ps limit (``test_trees_SS.txt``):

=========  ======  ====  =====================  ==================
tree       levels  nets  worst at a buffer      worst at a sink
=========  ======  ====  =====================  ==================
scan_en    19      605   108.5 ps               76.0 ps
test_mode  16      53    132.9 ps               8.0 ps
=========  ======  ====  =====================  ==================

The levels count from the port, and the first few are repeaters between the
east-edge pin and the top of the tree (five for ``scan_en``, four for
``test_mode``). The same stage restitches the top's four chains
leaf by leaf, as the tile's clock tree stage does. They were cut by location
before the clock tree stood, and hold repair padded the shift paths between
leaves (1,111 hold buffers in U6, 75 on the released layout).

Chains 32 to 34 take the ``clk`` flops and chain 35 the ``hclk`` flops, so
that no chain mixes clocks, and the top's constraints time the ports of chain
35 on ``hclk``.

Repair and routes
~~~~~~~~~~~~~~~~~

Inputs that meet logic directly get a ``BUFx4`` at placement, since synthesis
leaves those that feed clock gates and the tiles without one, and every buffer
on an input port is kept from later repairs, which once rebuilt the logic
behind a few AHB inputs and took their buffers out. Electrical repair runs at
placement and after the tree, to 55% of the slew limits, with the test
controls free of case analysis and a fanout bound of 24 after the tree. Setup
is repaired with a margin of 25 ps before routing and 10 ps after it.

Hold is repaired after the tree (on estimated wires) and after routing (on
the flow's own extraction), aiming at 0 ps. Both repairs leave the nets from
the tiles' outputs to the registers that capture them
(``flow/top/tile_paths.tcl``) to the ECO, which repairs hold on sign-off's
extraction. Both estimates put the read-back registers' gated leaf nets later
than sign-off's extraction does, and had padded hundreds of those paths
without need. Hold is not repaired on global routes at all, since those
estimates put the leaves of the register tree some 60 ps late at FF, against
both the placement estimate and the extracted wires. The router ends with no
violation, and two rounds of repair on extracted wires follow it.

The released top holds 23,130 cells of its own besides fill and taps, among
them 878 hold buffers, 9,876 repair buffers, 1,284 feed buffers and 499 clock
tree cells (``placed_cells.txt`` of ``make layout-reports``). Of the hold
buffers, 756 stand at the ports for the specification's port budgets, 75 on
scan shift and 47 on paths from the tiles.

ECO
~~~

Both levels end with the same ECO stage (``flow/eco.tcl``), which starts from
the routed database. It writes the DEF and extracts the wires in OpenROAD as
sign-off does (``scripts/extract_def.tcl``), then reads the constraints, so
that the port budgets count from the register nearest the mean clock arrival
on those wires. It counts setup and hold misses over SS and FF and electrical
misses with the test controls free. A level may first make edits of its own
(the top sizes the trunk's balance buffers). If nothing is missed and nothing
edited, the database goes on unchanged. Otherwise the stage repairs each
class that misses (electrical, then setup, then hold with the HB delay cells
freed), keeps every unchanged cell where it is, legalizes the new and resized
ones, takes the wires off every net that they touch and reroutes them
incrementally, and fails if the router leaves a violation. The result is
extracted the same way and counted again, and the stage fails unless that
count finds nothing left. ``reports/eco.txt`` lists every added and resized
cell.

The flow's own extraction is not used here, because it reads the register
tree's long wires 19 to 35% faster at FF than sign-off (run U7). The router's
own hold repair, asked for a margin, pads far more paths than miss, so the ECO
mends hold itself: one ``HB1xp67`` goes ahead of each endpoint under the
floor, round by round. The floor is 0 in the tile and 5 ps at the top, where
flat timing reads the read-back paths about 1 ps worse than the top alone.
The top has a second pass that repairs hold at FF with that corner alone
loaded, since sign-off's reference register at FF alone differs from the one
that a session with both corners picks, and its result is counted at SS
alone, FF alone and both together (``make eco-top``). On the released
layouts the top's ECO added 39 delay cells on paths from the tiles, and its
counts read +16.8 ps of setup and +5.1 ps of hold (run V10).

Flat timing
~~~~~~~~~~~

The tile's views leave out the paths inside the tiles. ``make flat-timing``
reads the top's and the tile's final netlists and their wires, extracted from
each final DEF as sign-off extracts them, the tile's once for each tile under
its instance path (``read_spef -path``). It times both modes at SS and FF,
counts the top's port budgets from the top's own registers, as sign-off does,
and writes ``build/rxdsp/flat/flat_timing.txt``: the worst slack of the whole
design, the worst setup slack into the DFE loop register of each tile
(``u_tileN/u_dfe_loop.last_level*``) and the five worst paths across the tile
boundary on each side. It fails on a miss, a missing file, or a tile or path
that is not found.

On the released layouts flat timing reads +16.9 ps of setup at SS and +5.1 ps
of hold at FF (R9). The tiles are alike and the loop's two ends share the
tile's clock pin, so the DFE loop has the same slack in all eight tiles:
+411.6 ps at SS and +671.5 ps at FF in func mode (F7).

Sign-off
~~~~~~~~

The released top's whole sign-off, run U12:

=====================  =====================  ============================================
figure                 value                  limit
=====================  =====================  ============================================
setup slack, SS        +16.9 ps               0 (``adc_data[104]``)
hold slack, FF         +5.1 ps                0 (``u_tile6/rd_data[77]`` to the read-back)
worst slew             0.196 ns               0.32 ns
clock pin slew, TT     39.5 ps                60 ps
port register spread   11.0 / 7.8 / 6.3 ps    5% of the period (47 ps), at SS / TT / FF
static drop            1.92% VDD, 1.97% VSS   2% (an estimate)
power, TT              188.8 mW               (an estimate)
die                    144,637 um2            144,637 um2, frozen
=====================  =====================  ============================================

The worst setup paths are the ``adc_data`` inputs in the south strip, about
200 ps of wire and repeaters to capture registers that sit about 11 ps after
the mean arrival that the port budgets count from. ``runs/images/rxdsp.png``
shows the routed top.

The SRAM pin ECO
~~~~~~~~~~~~~~~~

The kit's SRAM LEF has pins 36 nm long, under M4's 44 nm. A pin that no route
reaches, such as the 32 read bits that the tile leaves open, stays a stub in
a stream drawn from the LEF, and the released streams of both grades hold
such stubs in every tile. Release 1.5 writes the released databases again
unchanged as the ECO levels ``rxdsp_tile_eco1`` and ``rxdsp_eco1``, and
streams them with every SRAM pin drawn 44 nm long, into the SRAM
(``merge_gds.py --pin-length``). Only the SRAM's pin metal differs. The notes
on the SRAM pin ECO give its stages and checks.

The 1.125 GHz grade
-------------------

The grade (levels ``rxdsp_tile_1125`` and ``rxdsp_1125``, ``GRADE=1125``) runs
the same flow on the same floorplan at 888 ps. Its settings add
``flow/tile/grade_1125.tcl`` and ``flow/top/grade_1125.tcl``, and its
constraints take the period and the tile's input budgets from
``constraints/grade.tcl``.

Tile
~~~~

Synthesis at 888 ps gives 22,590 cells (4,888 registers), against 22,823 at
941 ps. The floorplan keeps the released outline, given as 2,184 sites by 364
rows, and the floorplan check reports its starting utilization (60% again).
Pins, SRAM places, grid and scan chains are those of the 1.0625 GHz tile.
Placed before the tree, the worst setup slack at SS is +10.0 ps (+8.4 ps at
941 ps). The SRAMs' clock offset on the routed tile (``make sram-paths``):

=======  ===============  ==============  ==============  ===============  ==============
corner   SRAMs ahead of   write setup     write hold      read setup       read hold
         the registers
=======  ===============  ==============  ==============  ===============  ==============
SS       60.2 ps          +274.8 ps       +94.8 ps        +590.3 ps        +108.9 ps
FF       35.1 ps          +544.5 ps       +21.1 ps        +609.2 ps        +141.5 ps
=======  ===============  ==============  ==============  ===============  ==============

The SRAM model asks 50 ps of hold at every corner, so the 35.1 ps offset at FF
is what keeps the write paths at +21.1 ps of hold, and its 60.2 ps at SS costs
the write paths setup that they can spare.

Top
~~~

The top's outline, strips, channels and tile places are unchanged. At 888 ps
a tile draws 22.14 mW (T10), and the 1.0625 GHz grid and bumps read 2.01%
(VDD) and 2.07% (VSS) on release 1.2's layout with every tile at 22.8 mW,
over the 2% limit. About 60% of that drop lies between the bumps and the M9
and M8 straps over the tile's centre line, where sign-off loads the tile, and
the rest along M7 and M6 to the load. Bumps alone could not hold the drop
well below the limit, since even a feed at every M9 strap every 5.4 um left
1.21% and 1.58%. The grade therefore widens M8 to 2.0 um and M9 to 4.0 um and
stands the bumps in columns over the tiles' centre lines, on every second
pair of M9 straps, VDD and VSS in turn every 27 um down each column, with each
VSS row midway between two VSS M8 straps, since a bump reaches M8 only
through the V8 arrays. That gives 60 bumps a rail (``scripts/bump_sources.py
--pattern columns``). U13 reads 1.20% (VDD) and 1.57% (VSS).
``runs/images/rxdsp_1125.png`` shows the grade's top.

The grade's ECO has three settings of its own:

* The delivered views read the output ports' hold up to 26 ps below the
  top's own timing at FF, since a consumer has no common-path credit with the
  register that the budgets count from. The pass at FF pads output ports
  below 30 ps.
* An endpoint with less than 70 ps of setup slack keeps hold slack from 3 ps
  up and otherwise takes a faster buffer, and the pass at FF alone repairs
  below 2 ps, so that a 56 ps delay cell does not break an ``adc_data``
  input's setup.
* Delay cells on setup-short input paths are swapped to SLVT, whose delay
  falls about three times as much at SS as at FF, until the path has 20 ps of
  setup or its hold would drop below 5 ps.

The ``adc_data`` capture window stays the tightest place: U13 reads +6.5 ps
of setup at SS there, and the consumer check +2.4 ps.

The compact derivative
----------------------

The derivative (levels ``rxdsp_tile_compact`` and ``rxdsp_compact``,
``GRADE=compact``) is the 1.0625 GHz design at 941 ps with the released RTL
and every budget of release 1.2, in smaller outlines. Its settings add
``flow/tile/grade_compact.tcl`` and ``flow/top/grade_compact.tcl``. Scan,
clock trees, hold repair before routing, views and delivery run as above.

Tile outline
~~~~~~~~~~~~

The released outline counted the SRAMs with the cells at 60%, and its rows
ended 48% full. The derivative sizes the standard-cell rows (the core less
the SRAMs and the rows cut 2.16 um around them) for 65% starting utilization
of the frozen netlist's cells, taps and hold reserve. This departs on purpose
from the rule that fixed the released outline, which keeps it. Measured on
the frozen netlist at the floorplan:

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
(88.56 um), and the width is 1,968 sites (106.272 um). With the 1.08 um
margins the die is 108.432 x 90.72 um (9,837 um2, 18.5% under 1.2's
12,063 um2), 251 steps of 0.432 um wide. The die ceiling of 10,000 um2 leaves
room for 253 steps by 330 rows at most. The floorplan check reads both
figures for every tile:

=====================================  ======================  ==================
starting utilization                   1.2 (``rxdsp_tile``)    compact
=====================================  ======================  ==================
cells, taps, macros over the core      0.599                   0.737
cells, taps, hold over the rows        0.473                   0.656
=====================================  ======================  ==================

It holds the derivative to 0.65 of the rows within one point and fails on the
released outline with the derivative's settings (``make check-cases
GRADE=compact``).

Tile floorplan
~~~~~~~~~~~~~~

The core (88.56 um) is lower than the two stacked SRAMs, so the rule for cores
under 96 um applies. The input SRAM stays in the south-west corner in ``MY``,
and the output SRAM takes the north-east corner in ``R0``, pins facing west
(at 74.088, 41.04 um). The data then flows from the south-west, where the
write word enters, to the north-east, where the read word leaves. The inputs
stay on the south edge east of the input SRAM and ``rd_en``, ``rd_addr`` and
``rd_data`` on the north edge west of the output SRAM, about 71 um of each
edge, a pin every 0.22 um (south) and 0.30 um (north). Pins, grid, chains and
tree settings are the released tile's.

Placed before the tree, the tile reads +25.7 ps of setup at SS (the released
tile +8.4 ps). Its global route ends without overflow, and the congestion map
(``make congestion-tile``, ``runs/images/rxdsp_tile_compact_congestion.png``)
reads 58.9% on average outside the SRAMs, 82.9% at the 95th percentile and
one gcell at 100%, with its hot spots at the two SRAM pin faces. The
floorplan therefore went to detailed routing as it is, which ended with no
violation.

Setup repair at placement makes 487 scan flops SLVT, and their fast
clock-to-output breaks hold on scan links within one clock branch at FF. The
derivative's hold stage puts each one back to LVT where every path through it
keeps 30 ps of setup at SS (``scan_flop_vt`` in the settings): 469 went back
and 18 stayed, and the scan-shift hold buffers fell from 113 to 40. Signed off
(T14), the tile's cells fill 66.9% of the rows. ``make sram-paths`` puts the
input SRAM's clock 33.9 ps and the output SRAM's 27.8 ps ahead of the
registers' mean at FF, the write hold at +20.7 ps at FF and the write setup at
+206.9 ps at SS. ``runs/images/rxdsp_tile_compact.png`` shows the tile.

Top
~~~

The top keeps release 1.2's rules: two rows of four tiles in ``R0`` on the
0.432 um step, a south strip of 29.97 um, a row channel of 11.88 um, a north
strip of 24.03 um, column channels of 11.664 um and 1.08 um margins, at 2:1.
The die is 498.96 x 249.48 um (124,481 um2, 13.9% under 1.2's), the tiles
start at x = 15.12 um and step by 120.096 um, and the outermost tile clock
pins are 360.29 um apart (395.28 um in 1.2).

Sign-off loads each tile at its centre, and the drop there depends mostly on
the straps nearest that point. The grid study I1 compared four grids on the
routed top. The one kept has M8 and M9 as wide as the 1.125 GHz grade's, M7
repeated 24 times in the tile step (5.004 um) with a VDD and a VSS strap
0.4 um either side of each tile's centre line, and M9 repeated six times in the tile
step (20.016 um) with a VDD and VSS pair astride each centre line. The bumps
stand on every second pair (``scripts/bump_sources.py --pattern columns``), so
every third column stands over a tile and the twelve columns sit
symmetrically from 26.8 to 472.2 um, 48 VDD and 60 VSS bumps. Halving the M7
pitch would have taken twice the M7 tracks from signals, for less gain. With
the 1.125 GHz grade's grid the drop had read 1.79%, near the plan's estimate
of 1.89%, and VSS was worse where its M7 strap ran 0.8 um from the centre
line. U15 reads 1.23% (VDD) and 1.20% (VSS) at ``u_tile1``, with each tile at
21.49 mW.

The top's worst setup path (+16.0 ps in U15) runs from the reset synchronizer
to a read-back clock gate in the row channel, and its hold (+5.0 ps) sits at
the ECO's floor. ``runs/images/rxdsp_compact.png`` shows the top.

ECO guard. Release 1.3's ECO let a delay cell onto an endpoint with 70 ps of
setup, and on two ``adc_data`` inputs the routed cell cost 64 ps, since
legalization had put it 10 um from its load and the extracted wires, read
again afterwards, gave its driver's net its old short value. The measured
guard (``hold_guard measured``) times every endpoint on estimated wires
before the cells and after they are legalized, takes the difference from the
endpoint's setup on the extracted wires, and makes a cell the fast one, or
takes it out where hold can stand without it, if less than 10 ps would be
left. The ECO's counts list every endpoint behind a delay cell and fail under
10 ps (``make check-guard-case`` shows that failure). The derivative and the
low-power layout turn it on, and the released grades do not.

The derivative's stream draws every SRAM pin 44 nm long from the start, after
its first top sign-off (U14) failed ``drc`` on the 36 nm stubs.

The low-power layout
--------------------

The low-power layout (levels ``rxdsp_tile_lp`` and ``rxdsp_lp``,
``GRADE=lp``) is the 1.0625 GHz design laid out again for 10% less
standard-cell power at each level, with the RTL, clocks, budgets, outlines,
pins, grid, bumps and scan chains of release 1.2, and the top's abstract and
clock arrivals of release 1.5. Its settings add ``flow/tile/grade_lp.tcl``
and ``flow/top/grade_lp.tcl``. The breakdown of release 1.2's power by class
(runs B1 and B2) showed the tile's clock tree as its largest class that
layout can change and the top's repair buffers as the top's largest.

Tile
~~~~

* Placement at 0.75 density instead of 0.68. At 0.68 the wires grew, and
  setup repair added over twice as many SLVT cells.
* ``BUFx6f`` clock leaves in clusters of 30 sinks instead of ``BUFx12f`` in
  24. They stay LVT like the upper levels and the top's register tree, so the
  tile's insertion tracks the top's over corners.
* Vt recovery (``flow/common/vt_recovery.tcl``) moves a cell off the clock
  tree from SLVT to LVT to RVT where every path through it keeps the margin
  at SS: after hold repair at 20 ps, on the global routes, and in the ECO on
  the extracted wires down to its 5 ps margin, keeping the wires.
* The registers go back to ``SDFHx1``, and setup is repaired on the global
  routes only where it misses.
* Cells on paths through the tile's pins keep their Vt and size, since the
  top takes more than the tile's maximum budget on many of those paths
  (release notes, section Open weaknesses).

The tile takes 10.508 mW of standard cells at TT (T18, goal 10.52 mW), with
3.6 ps of setup at SS. Its SRAMs see the clock 46 ps ahead of the registers
at SS instead of 57, so 174 SRAM inputs need a delay cell.
``runs/images/rxdsp_tile_lp.png`` shows the tile.

Top
~~~

* Vt is recovered after hold repair at 25 ps, leaving the cells on paths
  through the top's ports alone. Repair buffers are stepped down in size and
  Vt is recovered again on the global routes, where the ECO's repair on
  extracted wires follows, and in the ECO down to 5 ps, keeping the wires.
* Electrical repair keeps the released margin of 55% of the slew limits,
  since repair to 80% cost more cells and more power for setup than it saved
  (run L13). The recoveries stop where a slowed cell would drive a pin past
  256 ps of slew, 80% of the limit.
* The ECO sizes up the drivers of its few electrical misses instead of its
  whole repair, which buffered some 5,000 nets into the tiles for two slew
  misses (run A1).
* The ECO pads output ports below 30 ps of hold at FF, as the 1.125 GHz grade
  does, and uses the measured guard.
* The register tree keeps the released cells. Built of the lp tile's smaller
  cells, it moved the mean arrival at FF 8.1 ps late (run L8).

The receiver takes 97.213 mW of standard cells at TT (U20, goal 97.86 mW)
with 217,810 placed cells. ``runs/images/rxdsp_lp.png`` shows the top.

Clock aim and trim
~~~~~~~~~~~~~~~~~~

The top's trees are built again on each placement, and their arrival moves
by 10 to 20 ps with it, so the low-power top aims the mean clock arrival at
its own registers at the arrivals that release 1.5 published
(``constraints/clock_arrivals.txt``). A chip planned with 1.5 then takes it
without balancing its clocks again. Two stages do it:

* The tree stage builds the register trees and the trunk as before, then
  (``flow/top/aim.tcl``, in place of the balance) puts a trunk head and a
  register head side by side at the root, so that the register tree no
  longer sits behind the trunk's long net. It measures how a Vt swap of the
  register head moves the arrival at FF against SS (0.31 on the released lp
  layout). An error e_SS, e_FF can be trimmed to ``|e_FF - 0.311 e_SS| /
  1.311`` and no further, so the stage picks the register head, the register
  tree's first cell and a root chain by the estimated arrival at both
  corners, weighing that part with a quarter of the larger error. The trunk
  head then keeps the tiles' registers where the tree builder put them
  against the top's. ``hclk``'s first three levels are sized the same way.
  The stage reports to ``reports/cts_aim.txt``.
* The trim stage (``flow/top/trim.tcl``, between the ECO's last route and the
  final stage) reads the routed database with the wires as sign-off extracts
  them and times every Vt combination of ``clk``'s root cells (then, where
  more than 1 ps is left, the register head and two levels below) and of
  ``hclk``'s first two levels. It keeps the least error that leaves every
  corner's worst setup and hold at 4 ps or more. Vt changes keep the
  footprint, so nothing moves or is routed again (``reports/trim.txt``).

``make preroute-check`` reads flat timing and the tile budgets on the tree
stage's netlist with placement-estimated wires, before routing, and ``make
clock-paths`` splits each clock's arrival into cell and wire delay level by
level. ``make compare-arrival`` compares the delivery's arrivals with the same
table, within 5 ps. The released lp top delivers ``clk`` at -1.85 ps (SS) and
+2.05 ps (FF) from 1.5's and ``hclk`` at 0.00 and -0.40 ps (R26).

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
* scan chains, each stitched from its input to its output on one clock, and
  at the top the 32 tile chains from ``scan_in[n]`` to ``scan_out[n]``

``make check-register-names`` reads the tile's RTL with Yosys's SystemVerilog
frontend, the reading of sign-off's RTL check, names each flip-flop after the
register that its process assigns, and fails unless every flop of the
synthesized netlist has the same name there (bits that synthesis removes as
unobservable, by its register record, are listed apart). It failed on release
1.0's RTL, whose unpacked register arrays that reading flattens, and ``make
check-names-cases`` repeats that failure on every run.

``tests/cases/tile_bad_settings.tcl`` holds deliberately wrong settings, and
``make check-cases`` passes only if the check fails on them and on a missing
database. ``scripts/slvt_share.py`` counts the SLVT share of the cells (taps
and fill aside) in a netlist or DEF file, with a limit of 35%.

Make targets
------------

``make`` alone builds both levels to GDS, the top's views and flat timing.
Each stage has a target of its own (``cts-tile``, ``hold-tile``,
``global-route-tile``, ``route-tile``, ``eco-tile``, ``final-tile``, and
likewise for the top, ``test-tree-top`` and ``eco-top`` among them), which
builds the stages before it too. Every target works on the 1.0625 GHz grade,
or on the design that ``GRADE=1125``, ``GRADE=compact`` or ``GRADE=lp``
names, whose build folders, reports and pictures carry that suffix.

=======================  ====================================================
target                   does
=======================  ====================================================
``synth``                synthesis of both levels
``equiv``                equivalence of each netlist with its RTL
``place``                placement of both levels, with the tile's views
``views-tile``           the tile's views from its routes, measured and
                         corrected against the tile's timing
``abstract-tile``        the same views from the placed tile
``views-top``            the top's views for integration, measured and
                         corrected against the top's timing
``flat-timing``          flat timing of the top with its eight tiles
``tile-budget``          the tile's budgets against the top's guarantee
``signoff-top-quick``    sign-off of the top's slack, limits and clocks
``checks``               layout checks of both levels, SLVT share, cases,
                         register names
``ci-flow``              synthesis, the tile up to global placement, checks
``ci-equiv``             equivalence of the tile after global placement
``equiv-final-tile``     equivalence of the final tile netlist with its RTL
``equiv-released-tile``  this tile RTL against release 1.0's, register by
                         register through their netlists
``layout-reports``       reports of the final layouts (``build/analysis/``)
``sram-paths``           the SRAMs' clock offset and worst write and read paths
``congestion-tile``      the tile's congestion map at global route
``check-guard-case``     the ECO's count failing on a setup guard out of reach
=======================  ====================================================
