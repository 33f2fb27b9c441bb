Integration notes
=================

``rxdsp`` is delivered as a hard macro of 537.84 x 268.92 um with its eight
tiles inside. This page lists what chip integration receives and what it must
know to place, supply, clock and time the block. Its figures are those of
release 1.2 (the whole sign-off runs U12 of the top and T8 of the tile, on
the layouts of commit 49c20fe) where no later section gives others. The 1.9
tops differ from them in their clock arrivals and timing (section Release
1.9), and each delivery's own constraints and models hold its figures.

Grades and the compact derivative
---------------------------------

The block comes in two speed grades from the same RTL, release 1.2 at
1.0625 GHz (941 ps) and release 1.3 at 1.125 GHz (888 ps, levels
``rxdsp_1125`` and ``rxdsp_tile_1125``), in a compact derivative of the
1.0625 GHz design, release 1.4 (levels ``rxdsp_compact`` and
``rxdsp_tile_compact``), and in a low-power layout of the 1.0625 GHz design,
release 1.6 (levels ``rxdsp_lp`` and ``rxdsp_tile_lp``). The derivative keeps the 941 ps clock and every port
budget of release 1.2 in a smaller outline: the tile is 108.432 x 90.72 um and
the top 498.96 x 249.48 um, against 120.096 x 100.44 and 537.84 x 268.92 um.
Each has its own delivery, built by ``make handoff`` with ``GRADE`` empty,
``GRADE=1125``, ``GRADE=compact`` or ``GRADE=lp``:

====================  =========================================  ============================  ======================================
design                delivery folder                            committed views               banner of LEF and Liberty
====================  =========================================  ============================  ======================================
1.0625 GHz            ``build/handoff/rxdsp-1.9/``               ``views/``                    release 1.9
1.125 GHz             ``build/handoff/rxdsp_1125-1.9/``          ``views_1125/``               release 1.9 (1.125 GHz grade)
compact derivative    ``build/handoff/rxdsp_compact-1.9/``       ``views_compact/``            release 1.9 (compact derivative)
low-power layout      ``build/handoff/rxdsp_lp-1.9/``            ``views_lp/``                 release 1.9 (low-power layout)
====================  =========================================  ============================  ======================================

Release 1.9 supersedes every earlier delivery (section Release 1.9 below).
The deliveries of release 1.5 stay in ``views_eco1/`` and ``views_1125_eco1/``
as records, and commit 894b8bc rebuilds them.

Each folder holds its own ``MANIFEST``. All of them deliver cells named
``rxdsp`` and ``rxdsp_tile`` with different contents and timing. The two
grades share their outline, supply and pin names, edges and layers, but not
every pin's place: 104 of the 647 pins of release 1.3's abstract stand where
release 1.2's do (``scripts/compare_dropin.py`` on ``views_1125_eco1/`` and
``views_eco1/``), so a chip planned for one grade must route its pins again
for the other. Releases 1.6 and 1.7 have release 1.5's abstract, pin for pin. The
derivative's outline, pin places and bumps differ (its pins keep their edges
and layers). A chip takes
one of them, and its views must all come from that one's folder. The
port budgets in each delivery's stand-alone constraints follow its period
(ADC 612 ps for 1.2 and 1.4, 578 ps for 1.3; ``fec_data`` 425 or 400 ps).
The rest of this page gives the figures of release 1.2; those of later
releases are in the release notes.

Release 1.5 and the SRAM pins
-----------------------------

The kit has no layout of ``fakeram7_64x256``, so each stream draws the SRAM
from its LEF, with the pin shapes copied onto M4. The LEF's pins are 36 nm
long and M4 asks 44 nm of a shape. The input SRAM's 32 read bits that the tile
leaves open are not covered by a route, so in the GDS of releases 1.2 and 1.3
they stay 36 nm stubs that break M4.W.5 in every tile. Release 1.5 is a
metal-only ECO of both grades that draws every SRAM pin 44 nm long, into the
SRAM (``eco/README.rst``). Nothing else changed: the databases are the
releases' and sign-off's ``frozen`` check finds no change in them. In each
delivery only ``gds/rxdsp.gds`` differs from the release's, and the text views
differ in their first line alone, which names release 1.5. The LEF, Liberty,
netlists, constraints and SPEF files of release 1.2 or 1.3 therefore serve
with the 1.5 GDS unchanged, but the GDS of 1.2 and 1.3 must not be used.

Every delivery holds a GDS cell named ``fakeram7_64x256``, drawn as above. A
chip that draws the SRAM from the same LEF elsewhere, or that merges streams
so that the first cell of a name wins, can bring the 36 nm pins back into the
block. Integration must keep the block's copy of that cell, or draw its own
with pins of at least 44 nm.

Release 1.6, the low-power layout
---------------------------------

Release 1.6 is the 1.0625 GHz design laid out again for power: the same RTL,
clocks, port budgets, outline, pins, supply, bumps and scan chains as release
1.5, with 6.1% less power in all and 10.5% less in the standard cells (177.31
against 188.76 mW at TT on the sustained workload, 97.30 against 108.74 mW
without the SRAMs; estimates, since the SRAM figures are). Its abstract is
release 1.5's pin for pin (647 pins, the same shapes and layers), and its
stream draws every SRAM pin 44 nm long, as 1.5's does.

It is not a drop-in for 1.5. The clock trees of the top were built again, and
the mean clock arrival at the port registers moved by up to 19 ps, further
than the 5 ps that the budgets can absorb. A chip that takes 1.6 must balance
its clocks to these arrivals (the midpoint of the early and late arrival that
the delivered constraints count from):

======  ==========  =================  =================  =================
clock   release     SS                 TT                 FF
======  ==========  =================  =================  =================
clk     1.5         409.6 ps           308.4 ps           251.7 ps
clk     1.6         390.4 ps (-19.2)   299.8 ps (-8.6)    248.4 ps (-3.3)
hclk    1.5         188.4 ps           141.3 ps           115.0 ps
hclk    1.6         205.0 ps (+16.6)   153.8 ps (+12.5)   124.1 ps (+9.1)
======  ==========  =================  =================  =================

The port budgets are unchanged and count from these arrivals. The block's own
timing has less room than 1.5's: the tile keeps 3.6 ps of setup at SS, and in
the consumer check of the delivered views ``fec_data`` keeps 6.3 ps of hold at
FF. Its figures are in the release notes.

Release 1.7, the low-power layout as a drop-in
----------------------------------------------

Release 1.7 is release 1.6's low-power layout with the top's clock trees
aimed at release 1.5's arrivals, and supersedes 1.6 in ``views_lp/``. The
tile is 1.6's byte for byte; the top's tree stage splits ``clk``'s root and
picks its head cells against the published arrivals, and a trim stage
corrects the routed arrival by Vt. Its abstract is release 1.5's pin for pin
(647 pins), and the mean clock arrival at the registers that the delivered
constraints count from lies within 5 ps of 1.5's at SS and FF:

======  ==========  =================  =================  =================
clock   release     SS                 TT                 FF
======  ==========  =================  =================  =================
clk     1.5         409.6 ps           308.4 ps           251.7 ps
clk     1.6         390.4 ps (-19.2)   299.8 ps (-8.6)    248.4 ps (-3.3)
clk     1.7         407.8 ps (-1.9)    309.2 ps (+0.8)    253.8 ps (+2.1)
hclk    1.5         188.4 ps           141.3 ps           115.0 ps
hclk    1.6         205.0 ps (+16.6)   153.8 ps (+12.5)   124.1 ps (+9.1)
hclk    1.7         188.4 ps (+0.0)    141.3 ps (+0.0)    114.6 ps (-0.4)
======  ==========  =================  =================  =================

Differences are against 1.5. So 1.7 is a drop-in for 1.5: a chip planned
with 1.5 takes it without balancing its clocks again. It is a replacement,
not a drop-in, for 1.6: a chip that took 1.6 balanced its clocks to 1.6's
arrivals, and moves to 1.7's by up to +17.4 ps (``clk`` at SS) and -16.6 ps
(``hclk`` at SS). Every port register lies within 5% of its own clock's
period of that clock's mean at every corner (47 ps for ``clk``, 200 ps for
``hclk``). The port budgets are unchanged and count from these arrivals.
The figures are in the release notes.

Release 1.9
-----------

Release 1.9 mends two faults of the top's RTL (release notes, section
Release 1.9) and so lays out every top again, from the same tiles. For a
chip the changes are these:

* A fabric reset now ends an AHB data phase at the first ``hclk`` edge that
  samples ``hresetn`` low, with ``ahb_readyout`` high, as AHB-Lite asks
  (specification, section AHB during a fabric reset).
* Each top's abstract is that of the release it replaces, pin for pin: 1.5's
  for both grades and the low-power layout, 1.4's for the compact derivative.
  The floorplan places every pin from a table of those places
  (``constraints/pins_*.txt``), and ``scripts/compare_dropin.py`` finds all
  647 pins equal in direction, use and shapes.
* The stream of every design draws the SRAM pins 44 nm long, as 1.5's did.
* The clock trees were built again, so the mean arrival at the registers
  that the delivered constraints count from moves (``scripts/delivery_arrivals.py``
  on the earlier delivery and the new one, SS and FF, ps):

  ===================  =======  ==============  ==============  ==============
  design               clock    earlier         1.9 SS          1.9 FF
  ===================  =======  ==============  ==============  ==============
  1.0625 GHz (G12)     clk      1.5             393.5 (-16.1)   245.1 (-6.7)
  1.0625 GHz (G12)     hclk     1.5             176.0 (-12.4)   105.5 (-9.5)
  1.125 GHz (G9)       clk      1.5             377.8 (-33.0)   241.2 (-8.7)
  1.125 GHz (G9)       hclk     1.5             180.9 (+12.6)   112.5 (+13.1)
  compact (G10)        clk      1.4             375.2 (-8.3)    230.4 (-6.1)
  compact (G10)        hclk     1.4             168.6 (+2.9)    101.2 (+3.4)
  low-power (G16)      clk      1.5             417.2 (+7.6)    260.5 (+8.8)
  low-power (G16)      hclk     1.5             183.8 (-4.6)    111.2 (-3.8)
  ===================  =======  ==============  ==============  ==============

The low-power top still aims its arrivals at release 1.5's, but its
``clk`` ends 7.6 ps late at SS and 8.8 ps at FF, outside the 5 ps that a
drop-in allows, while ``hclk`` stays inside (release notes, section Open
weaknesses). So none of the 1.9 tops is a drop-in for the release it
replaces: a chip keeps its placement and its routes to the pins, but must
balance its clocks to the new arrivals and time the block again with the
1.9 views. The port budgets are unchanged and count from the new arrivals.

Views
-----

``make handoff`` builds the delivery of release 1.2 in
``build/handoff/rxdsp-1.2/`` from the final layout of both levels, and every
step of the flow that is out of date runs first. The folder holds:

=========================================  ===================================================
file                                       contents
=========================================  ===================================================
``gds/rxdsp.gds``                          the top's stream with the tiles and kit cells merged
``lef/rxdsp.lef``                          abstract
``lib/rxdsp_SS.lib`` (``TT``, ``FF``)      timing model of one corner
``netlist/rxdsp.v``                        the top's final netlist, tiles as instances
``netlist/rxdsp_tile.v``                   the tile's final netlist
``spef/rxdsp.spef``                        the top's extracted wires, tiles left out
``spef/rxdsp_tile.spef``                   the tile's extracted wires
``sdc/rxdsp_func_SS.sdc`` and five more    stand-alone constraints, one for each mode and corner
``MANIFEST``                               SHA-256 and size of every other file
=========================================  ===================================================

The timing models are written from the constraints without port drivers,
whose delay would otherwise be counted into every arc, on the wires that
sign-off extracts, one corner a session. They leave out the crossing bounds
between ``clk`` and ``hclk``, which are internal, and the chip's derates apply
to their delay arcs as to any cell. Each model is then measured against the
block's own timing at every port, both modes (``scripts/view_arcs.tcl``: each
port at the clock edge, the block with its sign-off constraints, derates and
wires, the model alone in a wrapper with 5% derates on its delay arcs), and
each port's arcs are made slower by its optimism plus 0.5 ps
(``scripts/view_margin.py``). An output whose one delay arc cannot serve both
the late and the early side carries a second, faster arc for hold; a timer
takes the slower for setup and the faster for hold. ``make handoff`` checks
the delivered models again and fails if any port reads more than 0.5 ps
better than the block (``handoff-view-check``). The tile's views inside the
top are measured and corrected the same way. Read one corner in a session. Both SPEF files are extracted from the
final DEF files in OpenROAD by ``scripts/extract_def.tcl``, as sign-off and
flat timing extract them, and the tile's is read once for each of the eight
tiles under its instance path (``read_spef -path u_tile3``).

The small views (LEF, Liberty and constraints) are committed under ``views/``
in the same layout, and the manifest as ``views/MANIFEST``. The GDS, SPEF and
netlist files (some 236 MB together) are not committed, since the requirements
keep netlists, GDS and SPEF out of the repository, but the manifest holds
their hashes.

Constraints
~~~~~~~~~~~

``constraints/rxdsp.sdc`` is the source of all timing constraints, but it
counts every port budget from the mean clock arrival at the block's own
registers (``at_mean_arrival`` of the sign-off helpers), which only a session
with the block's netlist and extracted wires can resolve. The delivered files
are the same constraints resolved for the final layout: each was written by
``scripts/handoff_sdc.tcl`` from the final database and SPEF with one corner
loaded, and is read without any helper.

Clocks, uncertainty, case analysis, derates, port drivers, loads and the
exceptions are those of ``constraints/rxdsp.sdc``. A port delay that counted
from a reference register is a plain number against the clock at the block's
port instead. An input delay adds the register's late clock arrival to its
budget (its early one for ``-min``), and an output delay subtracts the early
arrival (the late one for ``-min``). The register is the one nearest the mean
arrival at that corner, so each corner has a file of its own. For example, the
ADC inputs at SS read 612 + 477.5 = 1089.5 ps for ``-max`` and 415.4 ps for
``-min`` on the final layout.

The numbers hold for one layout only. After any change to the layout the
files must be written again, and the committed ones renewed (section
Manifest). Read in a fresh session, each file must time the layout as the
constraints did. ``make handoff`` compares the worst setup and hold slack of
the whole design, which must agree to 0.001 ps, and of the port paths. A port
path loses the common-path credit between the reference register and the
register at its other end, so it may read worse, by no more than 30 ps
(``PORT_TOLERANCE``), and never better. The figures of each mode and corner
are in ``build/handoff-work/sdc/sdc_check.txt``.

Manifest
~~~~~~~~

``make handoff`` writes ``MANIFEST`` into the delivery and fails unless it
equals ``views/MANIFEST`` byte for byte. Two rebuilds of both levels from an
empty build folder give the same bytes in every delivered file once the GDS
carries no date, and ``scripts/merge_gds.py`` writes both levels' streams
without time stamps. The netlists, the SPEF files,
the Liberty and LEF views and the constraints carry no date.

The LEF and Liberty writers put their own name and version in a first comment
line, which ``scripts/deliver.py`` replaces by a line naming the script that
wrote the view and the release. Every other file is copied unchanged, so the
delivered GDS is the one that sign-off judged. After a new layout,
``make handoff-views`` copies the small views and the manifest into ``views/``
for the next commit.

Consumer check
~~~~~~~~~~~~~~

``scripts/handoff_consumer.tcl`` reads the delivery as chip integration would,
in a fresh session for each corner: the abstract, the timing model and the
constraints of func mode, and from the kit only its technology and cell LEF and
the Liberty of its registers and buffers. It reads nothing else of the
project or of the build. It writes a wrapper in which a kit register
(``DFFHQNx1``) launches into every budgeted input and captures every budgeted
output, and the block's clock pins are driven by the cell that the constraints
name as their driver. Each register's clock is moved so that its data crosses
the port exactly at the budget of the delivered constraints, so the slack of
a port is what the block has to spare. The check fails when a file is missing,
when a budgeted port is not timed, and when any port has negative setup or
hold slack. Inputs that the block never reads (``ahb_burst``, ``ahb_prot``,
``ahb_trans[0]`` and ``ahb_wdata[31:12]``) have no check in the model and are
listed apart.

The consumer check's wrapper gives the model lighter loads than the
constraints' 5 fF and its own registers' setup and hold, so its slacks are not
the block's own; the view check above compares the model with the block. In
release 1.0 the wrapper drove the block's clock pin through a ``BUFx2``
instance, which delayed the block's clock by that cell's delay and read
``adc_data`` 11.5 ps better at SS than the block's own timing. The driver is
now set on the clock port, as the constraints set it, and the wrapper's
registers take the clock from a port of their own; on the 1.0 delivery
``adc_data`` then reads 42.1 ps of setup at SS against the block's 47.0 ps.

Make targets
~~~~~~~~~~~~

=======================  ======================================================
target                   does
=======================  ======================================================
``handoff``              the delivery, its checks and the comparison with
                         ``views/MANIFEST``
``handoff-files``        the delivery and its manifest alone
``handoff-sdc-check``    read-back of the stand-alone constraints
``handoff-consumer``     the consumer check on the delivery
``handoff-view-check``   the delivered models against the block's own timing
``handoff-views``        renews ``views/`` from the delivery
``handoff-cases``        shows that the comparison fails on an altered file,
                         the consumer check on a missing one and the view
                         check on a model 10 ps optimistic, on copies under
                         ``build/handoff-work/cases/``
=======================  ======================================================

Placement and supply
--------------------

Signal pins sit on the die edges, on M5 on the south and north edges and on
M4 on the west and east edges:

======  =====  ==============================================================
edge    layer  pins
======  =====  ==============================================================
south   M5     ``adc_data`` (224), ``adc_valid``, ``adc_phase`` (8), and
               ``clk`` and ``rst_n`` at the centre
north   M5     ``fec_data`` (240), ``fec_valid``
west    M4     AHB-Lite (``ahb_*``), ``hclk``, ``hresetn``
east    M4     ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` (36 each)
======  =====  ==============================================================

Signals use M1 to M7 inside the block. Power is on M8 and M9, whose straps are
the block's supply pins (``VDD`` and ``VSS`` on M9), and the chip's bumps must
land on the M9 straps. The IR analysis assumed 16 um bumps on every second
M9 strap of each net, in rows 27 um apart that take VDD and VSS in turn, so
each rail has a bump every 43.2 x 54 um (65 VDD and 48 VSS bumps, fed at three
points each, listed in ``signoff/rxdsp.toml``). With that feed the static drop
is 1.92% on VDD and 1.97% on VSS at 188.8 mW (TT, the workload of the bench), against the top's
share of 2%. The tile adds its own 0.46% against 1%. Both figures are
estimates, because they rest on the SRAM figures below.

SRAM views and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

Each tile holds two ``fakeram7_64x256``. The kit gives them one typical timing
view, no layout and no power model of its own beyond that view. Paths through
an SRAM are timed from that view at every corner with a 10% derate. The GDS
draws only the SRAM's pins from its LEF, so LVS stops at them.

Power counts each SRAM twice over: once with what its Liberty states (about
3.0 mW each in the workload, 2.86 mW internal and 0.13 mW leakage) and once
with the specification's 2 mW each, which the sign-off limits add for IR
analysis (``power.macro_mw``). The tile's sign-off (T7) therefore reports
10.0 mW of macro power for its two SRAMs, 6.0 mW from the Liberty and 4.0 mW
from the specification's figure, within its 21.36 mW (21.70 mW in T8). Every power and IR
figure in this project, the top's 189 mW included, holds both and is an
estimate. Integration must replace the SRAMs with real macros of the same
outline and pins, and time and supply them again.

Clocks and port timing
----------------------

``clk`` runs at 1.0625 GHz and ``hclk`` at 250 MHz, asynchronous to each
other. Port budgets count from the mean clock arrival at the block's own
registers, so the chip's clock must reach the block's pin that much earlier
than the outside register's clock to see the budgets below. The mean arrival
(insertion) at each corner is:

======  =============  =============  =============
clock   SS             TT             FF
======  =============  =============  =============
clk     409.6 ps       308.4 ps       251.7 ps
hclk    188.4 ps       141.3 ps       115.0 ps
======  =============  =============  =============

(Each value is midway between the early and the late arrival that the
delivered constraints count from, run U12's layout.)

=====================  ==========  ==========================================
ports                  delay       meaning
=====================  ==========  ==========================================
``adc_*``              612 ps      input and output, taken by the ADC
``fec_*``              425 ps      output, taken by the FEC decoder's side
``ahb_*``              2.0 ns      input and output, on ``hclk``
``scan_*``             10%         of the clock of its chain (``hclk`` for
                                   chain 35), in both modes
=====================  ==========  ==========================================

Every port register lies within 11.0 ps of the mean arrival at every
corner, against 5% of the period (47 ps) (run U12).

Inside the block, each tile's inputs have minimum budgets that the top
guarantees at the tile's pins: 20 ps at the tile's mean clock arrival for the
functional inputs and -11 ps for ``scan_in`` (specification, Timing budgets;
``make tile-budget`` checks them on the final layouts, +25.8 ps and -4.6 ps
guaranteed in 1.2). The tile's views carry each input's own hold requirement,
measured against the tile's derated timing, so a top timed with them repairs
whatever a tile still needs; flat timing of 1.2 reads every tile input path at
+29.5 ps of hold or more at FF. Each input and output has 5 fF of
load and a ``BUFx2`` driver in the constraints.

Resets and test
---------------

Both clocks must run during a reset. ``rst_n`` and ``hresetn`` are
asynchronous and active low. Each enters a two-flop synchronizer in every
domain that it resets, so it must stay low for at least 16 ns (``rst_n``) and
four ``hclk`` periods (``hresetn``). They may be released in either order.
``adc_valid`` is ignored until the block has loaded its coefficient set after
a compute reset, which takes at most 5 ``hclk`` cycles after the internal
reset releases (specification, section Commits).

Scan shift runs at 100 MHz (10 ns on both clocks) with ``scan_en`` and
``test_mode`` high, which opens every clock gate and takes both resets straight
from their pins past the synchronizers. There are 36 chains. Chains 0 to 31
run through the tiles (1,222 flops each), chains 32 to 34 hold the top's
``clk`` flops and chain 35 its ``hclk`` flops. The scan flops have only an
inverted output, so a chain returns its pattern inverted when it has an odd
number of flops. ``make scan-shift`` shifts a pattern through every chain of
the final netlists.

Open items
----------

* The SRAMs are stand-ins (section SRAM views and estimates).
* The top's setup margin at SS is +16.9 ps (``adc_data`` inputs) and its hold
  margin at FF +5.1 ps (a read-back path from ``u_tile6``), run U12.
* Release 1.2 holds 218,434 placed cells against the plan's 205,000 (+6.6%);
  the release notes give the hold buffers that remain and why.
