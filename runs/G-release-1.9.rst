Release 1.9: the snapshot and AHB reset mends, every top laid out again
=======================================================================

Release 1.9 mends two faults of the top's RTL: a snapshot requested soon
after a fabric reset got the answer of the snapshot that the reset dropped,
and ``ahb_readyout`` went low for a cycle while ``hresetn`` was low. Both are
in the top, so every top was laid out again from the same tiles. This record
gives the runs that decided each part, in the order they ran. Runs G1 to G12
ran on clean clones of the commit they name, with empty HOME folders and
``THREADS=6``; their sign-off ran with ``-j 10`` to ``-j 14``, one whole run at a time.

The RTL and the bench
---------------------

The bench's two new runs were first run on the RTL of release 1.8, where
both fail (``snapshot_reset``: ``LOOP 0ffff60a, expected 0fffec0a`` on the
first try; ``reset_ready``: ``ahb_readyout=0 ahb_resp=1 with hresetn low
since before this hclk edge (write at 008 ...)``). On commit 4f7f867 all 11
runs pass in the simulator and in Verilator (15.8 s in all), and signoff's
``bench``, ``coverage`` and ``mutants`` pass at the top (15 of 15 runs, lines
and branches covered, 2 of 2 mutant bars).

The first mend of the AHB slave held ``ahb_readyout`` high in every cycle in
which its new flop read ``hresetn`` low. It failed bench run ``registers``:
the locked bench requires a transfer taken during the internal reset to wait
with ``ahb_readyout`` low, and such a transfer was now answered at once. The
mend that was kept cuts only at the first edge that reads the reset low.

``crossings`` passes at the top with the new flop listed as ``other`` (7 of
7 items, ``other/hresetn`` printed as not verified). The sign-off command
takes no ``synchroniser`` entry of fewer than two stages, so the one-flop
sample could not be listed as one.

The AHB reset proof (M4)
------------------------

M4 is ``make proof-ahb-reset proof-ahb-reset-cases`` on commit 321b70e:
k-induction passes at depth 8 (induction at step 2, length 6), PDR passes,
28 of 28 covers are reached (22 before), and the five kept faults fail from
the initial state:

============================  ==============================
kept fault                    fails
============================  ==============================
``wait_two``                  ``reference_wait`` at step 5
``error_okay``                ``reference_error1`` at step 3
``write_live_address``        ``effect_ctrl`` at step 5
``capture_without_hready``    ``request_commit`` at step 3
``cut_ignored`` (new)         ``cut_ready`` at step 2
============================  ==============================

Two old rules no longer held and were changed, not dropped: the reference
rules do not apply in the cut cycle, where a short high that only the
slave's own flop saw cuts the wait, and a wait met by a new fall at the
synchronizer may end with ERROR only for an access in error (before, it had
to end with ERROR exactly for one). Each new rule was seen to fail once on a
deliberate fault of the RTL. No value is proved for a cut read.

First layouts (G1 to G4)
------------------------

G1 to G4 laid out the four designs on commit 4f7f867, with the flow of 1.8
and the new RTL. Each tile came out as released (its extracted wires and
netlist equal to the release's, the netlist's first line aside). Layout took
about 8 minutes a design, two or four side by side; sign-off is most of the
machine time. Three things stopped the deliveries:

* ``make handoff-views`` failed the delivered constraints' check on the
  1.0625 GHz top (G1): the worst hold at FF read 3.19 ps with the
  stand-alone constraints and 5.06 ps with the project's. The 3.19 ps path
  was a port path (5.45 ps with the project's constraints, 2.26 ps of
  common-path credit lost), so only the stand-alone reading's worst path was
  a port path, which the check did not allow for. The check now compares
  internal paths on their own, exactly, and the whole design within the port
  tolerance where either reading's worst is a port path. With 2 ps more hold
  uncertainty on ``clk`` in the stand-alone file it still fails (internal
  hold 3.06 against 5.06 ps, ``runs/excerpts/G1-sdc-check-case.txt``).
* The consumer check of G1 read ``fec_data[104]`` -0.6 ps of hold at SS and
  ``fec_data[14]`` +0.1 ps, about 41 ps below the top's own timing. The
  1.125 GHz grade and the low-power top pad output ports below 30 ps of hold
  at FF for this reason, and every top now does.
* The low-power top (G2) gave a consumer 25 ``adc_data`` inputs short of
  setup at SS, by 4.8 ps at most, while sign-off's ``slack`` on the same
  layout passed (setup +0.72 ps, hold +9.68 ps). It now keeps 20 ps of setup
  on its inputs as the 1.125 GHz grade does (six delay cells swapped to SLVT
  in G11). The flow's own final report read -46 ps there; it extracts the
  wires itself, and sign-off's extraction is the one that counts.

The 1.125 GHz and compact deliveries of G3 and G4 passed, and G3's tile
signed off (28 checks), but ``scripts/compare_dropin.py`` then showed that
the new netlist had moved the pins: the 1.0625 GHz top of G1 differed from
release 1.5's abstract in 1,076 shapes (``test_mode`` 1.056 um higher, for
one). The pin placer follows the netlist. G5 to G7 (commits c95283b and
14b7790, with the output floor and the input room) were stopped for the same
reason before sign-off.

Pins from the released abstracts (G8 to G12)
--------------------------------------------

From commit db24730 each top's floorplan places its pins from a table of
the abstract it replaces: release 1.5's for both grades and the low-power
top, release 1.4's for the compact derivative. A floorplan of the new
1.0625 GHz netlist placed all 645 signal pins exactly on the table, and every
delivery's abstract equals its reference, 647 of 647 pins.

G8 (1.0625 GHz, db24730) then failed ``make tile-budget``: flat timing gave
``coef_ffe[70]`` of ``u_tile0`` 16.93 ps of hold at FF against the tiles'
20 ps input budget, where the top's own timing read 22.3 ps. The other tops
kept 30.15 ps or more. From commit b109e8f that top's ECO pads the tiles'
coefficient pins below 30 ps of hold at FF (G12: 12 delay cells, least
budget 20.95 ps on ``seg_start`` of ``u_tile1``).

Whole sign-off (G9, G10, G12, G16)
----------------------------------

Each level's whole sign-off ran on its run's clone, one at a time, with
``-j 14`` (G9's tile with ``-j 10``). The tiles ran with ``--release`` and passed 28 checks each, with
the figures of their releases. The tops ran with ``--record``: a release run
compares its figures with ``runs/signoff.csv`` and cannot renew it, and G9's
first top run, without ``--record``, failed ``record`` alone (wire length
922,890 um against 896,970 recorded, excepted endpoints 2,720 against
2,716). Every top then passed 29 checks (``runs/excerpts/G-signoff-1.9.txt``):

==========================  ============  ============  ============  ============
figure                      G12 1.0625    G9 1.125      G10 compact   G16 lp
==========================  ============  ============  ============  ============
tile setup SS, hold FF      +38.7, +11.2  +30.5, +1.0   +34.2, +10.6  +3.6, +10.2
top setup SS, hold FF       +15.2, +5.1   +22.1, +2.0   +8.3, +7.3    +5.0, +5.9
flat setup SS, hold FF      +12.9, +5.1   +21.0, +2.1   +10.1, +7.3   +3.6, +5.8
top placed cells            21,753        24,145        27,286        21,927
top worst slew SS           0.216 ns      0.238 ns      0.205 ns      0.315 ns
top IR drop                 1.97%         1.57%         1.23%         1.86%
verdict, tile and top       PASS, PASS    PASS, PASS    PASS, PASS    PASS, PASS
==========================  ============  ============  ============  ============

The project's steps passed on every design (flat timing, tile budget, scan
shift through 4 and 36 chains, the four-state check, the layout checks, the
guard case on the derivatives), except the low-power top's arrival below.

The low-power top's clock arrival (G11, G14 to G16)
---------------------------------------------------

The low-power top aims the mean ``clk`` and ``hclk`` arrivals at its own
registers at release 1.5's published ones, within 5 ps, so that a chip
planned with 1.5 takes it unchanged. With the 1.9 netlist the tree builder
made the register tree one level deeper (path depth 11 to 14 against 10 to
13, latency 397 to 411 ps against 375 to 387 ps in G13, a rebuild of 1.7's
top on commit 894b8bc), 36 ps past the published ``clk`` arrival at SS before
the aim. The aim can pick head cells and add a root chain, but take out no
level, and the trim changes Vt alone, which moves FF by 0.31 of SS:

======  ==========================  ======================  ========================  ==============
run     register tree               ``clk`` before the aim  ``clk`` delivered         placed cells
======  ==========================  ======================  ========================  ==============
1.7     as released                 -7.8, +3.3 ps           -1.85, +2.05 ps (R26)     217,810
G11     as released                 +36.3, +24.9 ps         +3.75, +11.55 ps          218,687 (over)
G14     clusters of 32 sinks        +63.4, +35.5 ps         not routed                --
G16     cells up to 80 um apart     +29.1, +13.5 ps         +7.60, +8.80 ps           218,231
======  ==========================  ======================  ========================  ==============

Figures are SS, FF against the published arrivals. G11's late top
registers also took 866 delay cells in the ECO (987 in all), most on paths
from the tiles, which put the
receiver 253 cells over its goal of 218,434; G16 takes 705 there (902 in all) and meets it. No
attempt met the drop-in window, so the step stays listed in
``signoff/pending`` with its figures, and ``hclk`` (-4.65 and -3.80 ps in
G16) and the abstract (647 of 647 pins) still match. G15 was G16's setting
tried on a copy of G11's build with other thread counts, and G16 gave the
same figures.

Arrivals of the other tops
--------------------------

The other tops have no aim stage, so their trees land where the tree
builder puts them (``scripts/delivery_arrivals.py``, SS and FF, ps):

=====================  =====================  =====================
design                 ``clk``                ``hclk``
=====================  =====================  =====================
1.0625 GHz, vs 1.5     -16.1, -6.7            -12.4, -9.5
1.125 GHz, vs 1.5      -33.0, -8.7            +12.6, +13.1
compact, vs 1.4        -8.3, -6.1             +2.9, +3.4
=====================  =====================  =====================

A chip that took their earlier release balances its clocks again.

Not run
-------

One release run was made for 1.9. R31 is ``make signoff GRADE=compact
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 THREADS=6`` on a clean clone of
commit a36e8f9 (the release commit's layouts and record, with later
documents): the delivery equalled ``views_compact/MANIFEST``, both levels
ended in SIGNOFF PASS (28 and 30 checks, ``record`` among them), every step
passed and the verdict was PASS, exit 0, in 2,133 s
(``runs/excerpts/R31-signoff-compact.txt``). No release run was made for the
other three designs: the tops' first whole runs had to renew the record, and
each release run takes 35 to 45 minutes here.
G17 to G20 rebuilt the layouts and deliveries of all four designs on clean
clones of commit 0968790 (the release commit's files but for the record,
which no build reads), with ``THREADS=6`` and two side by side, and every
delivery equalled its committed manifest byte for byte (1,247, 1,265, 488
and 752 s).
The top streams of 1.9 have one ``drc`` draw each, that of their sign-off run
(292 of 1,458 windows, 250 of 1,250 for the compact top); the further draws
of D4 covered the streams of the layouts that 1.9 replaces.

CI
--

``.ci/run`` on a clean clone of commit b109e8f with an empty HOME and
``THREADS=4``, beside the sign-off runs: 23 passed, 0 failed, 1,127 s. It
holds one step fewer than in 1.8, since the ECO levels' lock step left with
the ECO. On commit f223b57 (records and documents on top of the release
commit), alone on the machine with ``THREADS=6``: 23 passed, 0 failed,
973 s.

Documents
---------

The specification (sections Snapshots, Clocks and resets, AHB during a
fabric reset) and the interface state the new rules; the design review adds
J1 to J12; the integration notes give what a chip takes from 1.9 and the
arrivals; the layout notes a section on 1.9; the release notes the 1.9
section and its open weaknesses. The stale comment of ``rtl/top_regs.sv``
that a master drives IDLE while ``hresetn`` is low went with the mend.
