T6, T7, V6, U10, V7, F4, U11, F5, R5, R6: release 1.1
=======================================================

Release 1.0 stood open on one row, the tile's ``rtl`` check, whose reason
started with ``tool:``. Its points file listed ``u_ffe.cs_s_q[16]`` only in
the RTL and ``u_ffe.cs_s_q[3][16]`` only in the netlist. The cause was in the
RTL, not in the sign-off command: the check's reading (Yosys with its
SystemVerilog frontend) makes each unpacked register array one flat vector
(``u_ffe.cs_s_q[0]`` to ``[79]``), or a memory, while synthesis names the same
flops ``u_ffe.cs_s_q[q][b]``. No flop of such an array paired by name; the
check paired them by function and left one. ``make check-register-names``
(``scripts/register_names.py``) counts this on any RTL and netlist: on release
1.0's tile it lists 2,100 bits of 36 arrays on each side and 8 arrays read as
memories, and fails.

RTL rewrite (commit e5e3d8b)
----------------------------

The register arrays of ``tile_ffe``, ``tile_corr``, ``tile_demap_pair``,
``tile_spec_pair`` and ``tile_dfe_spec``, and the combinational arrays that
are assigned to them whole, are now packed, with the outer dimensions
ascending (element 0 in the top bits), so each flop keeps the flat index that
the reading gave it before. Typedefs keep the elements of signed arrays
signed. ``tile_input`` and ``tile_output`` had no register array whose names
differed. After the rewrite all 4,888 flops of the synthesized tile carry the
same name in both (10 more RTL bits are removed by synthesis as unobservable,
as its register record says). ``make equiv-released-tile`` proves the
rewrite: release 1.0's RTL against its netlist and this RTL against its
netlist (mode replace, registers free), and the two netlists register by
register (registers paired by name, after ``scripts/rename_registers.py``
renames the released netlist's 2,100 array flops to their packed names), all
three EQUIVALENT; the paired proof fails when two registers' names are
swapped (``make check-names-cases``). Synthesis gives 22,823 cells (22,396
before) and the same 4,888 registers; the bench and the tile's bench pass.

Tile (T6, T7)
-------------

T6, a whole sign-off of the first tile built from the new RTL, passed ``rtl``
(6 of 6) but failed ``electrical``: ``corr_snap`` and ``rd_en`` met logic with
no buffer. Setup repair had taken their port buffers out. The place stage now
keeps the nets from the input ports to their buffers from repair (328 nets).
T6 was stopped before its end, since the tile was rebuilt while it ran.

T7 (recorded) is SIGNOFF PASS with 28 checks: setup +38.0 ps at SS, hold
+10.9 ps at FF, 21.36 mW at TT, IR drop 0.44% (``excerpts/T7-rxdsp_tile-signoff.txt``).

Views (V6)
----------

The issue's account was that the model writer sets the derates aside. The
measurements here say otherwise: a view written from the same wires reads
every input's hold requirement to 0.01 ps of the tile's own derated timing.
What the 1.0 tile views left out were the wires: they were written on the
flow's own extraction, which reads long clock wires faster than sign-off's.
``scripts/view_arcs.tcl`` times each port of a level at the clock edge, in the
level itself (its sign-off constraints, derates and extracted wires) and in
its view alone (a wrapper with the consumer's 5% derates), and
``scripts/view_margin.py check`` compares the two. On release 1.0's views (V6,
``excerpts/V6-views-1.0-check.txt``):

=========  ===============================  ===============================
corner     tile 1.0 views, most optimistic  top 1.0 views, most optimistic
=========  ===============================  ===============================
SS         hold +5.73 ps, output hold       +0.09 ps (output setup)
           +4.80, setup +2.91; FAIL
TT         hold +4.07 ps; FAIL              --
FF         hold +2.99 ps; FAIL              +0.17 ps (output setup)
=========  ===============================  ===============================

The tile's views now read the wires that sign-off extracts, and every view is
corrected by each port's measured optimism plus 0.5 ps and checked again at a
0.5 ps tolerance before the top uses it (``make views-tile``, ``views-top``).
An output whose one arc cannot serve both sides gets a second, faster arc for
hold. ``make handoff`` checks the delivered models the same way; the check
fails on a model whose ``adc_data`` setup arcs are 10 ps optimistic
(``make handoff-cases``).

The 11.5 ps that the 1.0 integration notes gave for ``adc_data`` came from
the consumer check's own wrapper: it drove the block's clock pin through a
``BUFx2`` instance, which delayed the block's clock by the cell's delay and
so handed every input that much setup time. With the driver set on the clock
port as in the block's constraints (and the wrapper's own registers on a
port of their own), the 1.0 delivery reads ``adc_data`` at 42.1 ps of setup
at SS against 47.0 ps in the block's own timing: pessimistic, not optimistic.

Top (U10, V7, U11)
------------------

U10 (recorded) failed ``slack`` alone: hold at FF -0.16 ps on
``adc_data[221]`` and one more input path, in both modes; ``levels`` passed
through T7 (``excerpts/U10-rxdsp-signoff.txt``). The ECO had read them above
its 5 ps floor because it read the constraints before the wires, so the
budgets counted from a reference register picked on unloaded nets. V7 is the
ECO with the wires read first: 124 endpoints under the floor (worst -0.9 ps),
124 HB cells, then a second pass at FF alone, as sign-off loads one corner,
which found nothing under 5 ps. Its counts at SS alone, FF alone and both:
setup +8.6 ps, hold +5.7 ps, no misses. The hold cells cost setup: +16.3 ps
before, +8.6 ps after.

U11 (recorded) is SIGNOFF PASS with 30 checks, ``levels`` through T7: setup
+8.6 ps at SS and hold +4.9 ps at FF, both on ``adc_data`` input paths, worst
slew 0.176 ns (a ``test_mode`` repeater) against 0.32, port registers within
12.9 ps of the mean arrival, IR drop 1.93% (VDD) and 1.97% (VSS), 189.2 mW at
TT (``excerpts/U11-rxdsp-signoff.txt``). The top's setup margin fell from
+47.0 ps in 1.0 to +8.6 ps: the top was laid out again from its floorplan,
and the hold cells of the ECO cost about 8 ps on the ``adc_data`` inputs.

Flat timing (F4)
----------------

On the layouts of U10 (before the hold pass), flat timing reads the whole
design at +16.8 ps of setup at SS and +3.1 ps of hold at FF, and the DFE loop
at +405.8 ps of setup at SS in each of the eight tiles.

F5, on the final layouts of U11, reads the whole design at +16.4 ps of setup
at SS and +8.9 ps of hold at FF, and the DFE loop at +405.8 ps of setup at SS
(+668.6 ps at FF) in each of the eight tiles, against +368.5 ps in 1.0.

Cells and hold buffers of the 1.1 layouts
-----------------------------------------

``make layout-reports`` on the final layouts of U11:

=====================  ==========  ==========
class                  1.0 (U9)    1.1 (U11)
=====================  ==========  ==========
tile: SRAM inputs      701         824
tile: tile inputs      590         545
tile: scan shift       524         451
tile: other            --          103
top: tile to top       1,418       1,344
top: ports             697         1,182
top: scan shift        75          205
placed cells, tile     --          25,868
placed cells, top      --          25,581
placed cells, whole    225,694     232,525 (+13.4% over 205,000)
=====================  ==========  ==========

The top was laid out again from its floorplan, since the tile's views
changed, and its ports took 485 more hold buffers (124 of them from the ECO
above). Release 1.2 is to remove these classes at their causes.

Release runs (R5, R6)
---------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit c9a98b9
with an empty build folder, CI running beside it: both levels rebuilt, the
delivery equal to ``views/MANIFEST`` byte for byte, R5 (tile) SIGNOFF PASS
with 28 checks and R6 (top) SIGNOFF PASS with 30, their ``record`` checks
passing against T7 and U11, and the project's flat timing, scan shift (4 tile
and 36 top chains), four-state and layout checks passing
(``excerpts/R5-rxdsp_tile-release-clean.txt``,
``excerpts/R6-rxdsp-release-clean.txt``).

T7 read a static drop of 0.44% (3.06 mV) with the two SRAMs at 10.0 mW, and
a cell area of 3,999 um2 (fill and taps aside).
