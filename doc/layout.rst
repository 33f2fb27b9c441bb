Woodruff-RXDSP layout
=====================

This page explains how the tile and the top are laid out from the synthesized
netlists up to placement, and where the sizes and margins come from. The plan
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

The tile adds a views stage after placement. It writes the abstract LEF and one
Liberty model for each corner (SS, TT and FF), each corner in a session of its
own, because with several corners loaded every view would get the slow
clock-to-output. The models are written from the tile's constraints without
port drivers, whose delay would otherwise be counted into every arc. The top
places the tiles from these views.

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
``checks``               layout checks of both levels, SLVT share, cases
``ci-flow``              synthesis, the tile up to global placement, checks
=======================  ====================================================

A stage is redone only when the content of its inputs changes, since each
stage depends on a hash stamp of its inputs (``scripts/stamp.py``).
