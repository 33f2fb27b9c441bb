Woodruff-RXDSP release notes
============================

Each release is named by the commit that it was built and signed off from,
since the repository holds no tags. A delivery is checked against the
manifest in its views folder at the release commit, which gives the size and
SHA-256 of every delivered file. Every run named here has a row in the runs
table and a record beside it. A release run on a clean clone finds no locked
set beside the clone, so its ``lock`` check is not applicable there, and the
levels' recorded whole runs passed it. The weaknesses that are still open are
listed once, at the end (section Open weaknesses).

After release 1.9
-----------------

A snapshot latency bench (``tests/rxdsp_snapshot_tb.sv``) follows release
1.9. It changes no RTL and no delivered file, so 1.9 stays the release.

A fault of the snapshot collection that counts the cycles between its
captures (``top_corr_sum``, the capture condition inverted) passed every run
of the main bench. The snapshot's values stay right, but ``SNAP_VALID``
rises about 90 ``hclk`` cycles past the 22 that the specification allows
(section Snapshots), and the main bench's waits allow 400 polls of
``STATUS`` (design review, row K1). The new bench holds every snapshot to
that bound through the top's ports, 32 per run at many phases of ``clk``
against ``hclk``, and fails on the fault at the first snapshot of each seed
(``make bench-snapshot-cases``, in CI). On the RTL each snapshot is done 19
``hclk`` edges after its request at 941 ps and 18 at 888 ps.

Every top's sign-off counts the bench as an extra bench in coverage and
mutants, and a release run does not. Runs N1 to N4 (``--only
lock,design,bench,coverage,mutants`` for each top) passed with 100% of
lines, 99.7% of branches and 30 of 30 and 20 of 20 mutants caught, the same
as with the main bench alone, since the drawn mutants do not include this
fault. The layouts were not run again, since no input of theirs changed.

Release 1.9
-----------

Release 1.9 is commit 2f60b6c. It mends two faults of the top's RTL, which
every delivery carried, and so lays every top out again. The tiles' layouts
do not change (each tile's final DEF is the one it was released with), and
each top keeps the pins of the abstract that it replaces. Every level was
signed off again (runs G9, G10, G12 and G16), and every delivery changes.

* A snapshot requested soon after a fabric reset was answered with the
  snapshot that the reset had dropped. The compute side let a collection run
  on after its request fell and acknowledged it when done, and the fabric's
  next request took that acknowledge. The compute side now marks a
  collection whose request falls and acknowledges only one whose request
  stood to its end. A request that stands when a dropped collection ends
  starts its own (specification, section Snapshots). The coefficient link
  has no such shape: it loads the set and acknowledges in the one cycle in
  which it sees the request.
* ``ahb_readyout`` could be low for a cycle while ``hresetn`` was low, since
  the slave saw the reset only through its two-flop synchronizer. A flop of
  the slave's own now samples ``hresetn``, and the first edge at which it
  reads low ends the data phase in progress: ``ahb_readyout`` is high in the
  next cycle and the transfer ends with OKAY and no effect, or with the second
  cycle of an ERROR whose first cycle was already shown. Transfers taken while
  ``hresetn`` is low keep the rules of 1.8 (specification, section AHB during
  a fabric reset). The outputs still change only at ``hclk`` edges.
* The bench holds two new runs, ``snapshot_reset`` and ``reset_ready``, which
  fail on the 1.8 RTL and pass on 1.9's with the other nine, in both
  simulators. The AHB reset proof follows the new rules (28 of 28 covers,
  k-induction and PDR pass), and a fifth kept fault (``cut_ignored``) fails
  it.
* Every stream draws the SRAM pins 44 nm long, so release 1.5's stream ECO
  leaves the build and CI, and both grades deliver their own levels
  (``rxdsp`` and ``rxdsp_tile``, ``rxdsp_1125`` and ``rxdsp_tile_1125``)
  again.
* The pin placer follows the netlist, and the new netlist moved 1,076 pin
  shapes of the 1.0625 GHz top (G1). Each top now takes its pins from a
  table of its released abstract.
* Every top pads output ports below 30 ps of hold at FF, which the
  1.125 GHz grade and the low-power top did already: the 1.0625 GHz top's
  views gave a consumer -0.6 ps of hold on ``fec_data[104]`` at SS (G1). The
  low-power top keeps 20 ps of setup on its inputs by swapping their hold
  padding to SLVT, as the 1.125 GHz grade does: its views gave a consumer 25
  ``adc_data`` inputs short of setup at SS by up to 4.8 ps (G2). The
  1.0625 GHz top pads the tiles' coefficient pins below 30 ps of hold at FF:
  flat timing read 16.93 ps on ``coef_ffe[70]`` of ``u_tile0`` against the
  tiles' 20 ps input hold budget (G8).
* The delivered constraints' check compared the whole design's worst hold
  exactly, and failed a correct delivery whose worst path became a port path
  only in the stand-alone reading (3.19 ps against the project's 5.06 ps,
  G1). Internal paths are now compared exactly on their own, and the check
  still fails on a stand-alone file with 2 ps more hold uncertainty on
  ``clk`` (internal hold 3.06 against 5.06 ps).
* ``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone for the
  compact derivative alone (R31, commit a36e8f9: PASS, exit 0). For the
  other designs each level's whole sign-off ran on a clean clone of the
  commit that built it, and clean clones of commit 0968790 (the release
  commit's files but for ``runs/signoff.csv``) rebuilt all four deliveries
  to their manifests byte for byte (G17 to G20).

Every level's whole sign-off passed, the tiles with ``--release`` and the
tops with ``--record``, which renewed their rows of ``runs/signoff.csv``
(a release run compares its figures with that file and cannot write it).
The tiles' figures equal those of their releases:

==========================  ===========  ===========  ===========  ===========
figure                      1.0625 GHz   1.125 GHz    compact      low-power
==========================  ===========  ===========  ===========  ===========
runs                        G12          G9           G10          G16
top setup SS, hold FF       +15.2, +5.1  +22.1, +2.0  +8.3, +7.3   +5.0, +5.9
flat setup SS, hold FF      +12.9, +5.1  +21.0, +2.1  +10.1, +7.3  +3.6, +5.8
tile budget, least          +20.95       +31.37       +30.15       +39.50
top placed cells            21,753       24,145       27,286       21,927
receiver placed cells       217,057      216,769      221,814      218,231
top worst slew SS (ns)      0.216        0.238        0.205        0.315
top IR drop                 1.97%        1.57%        1.23%        1.86%
top SLVT share              11.7%        9.2%         12.6%        0.8%
port registers from mean    15.9 ps      12.4 ps      22.7 ps      25.3 ps
==========================  ===========  ===========  ===========  ===========

Against the releases they replace, the 1.125 GHz top gained setup (+22.1
against +6.5 ps) and lost 1.0 ps of hold (+2.0 against +3.0 ps), the compact
top lost setup (+8.3 against +16.0 ps) and holds 2,208 more placed cells
(27,286 against 25,078), and the 1.0625 GHz top lost 1.7 ps of setup (+15.2
against +16.9 ps) with 1,377 fewer cells. The low-power top kept its goals (receiver
97.14 mW of standard cells against 97.86, 218,231 placed cells against
218,434) with +5.0 ps of setup against +4.3 ps, but not its drop-in
arrival (section Open weaknesses).

The three tops other than the low-power one are no longer drop-ins for the
releases they replace: their pins are the same, but their clock arrivals
move by up to 33 ps (integration notes, section Release 1.9).

Release 1.8
-----------

Release 1.8 is commit 894b8bc. It changes no layout and no delivered file, so
every delivery of releases 1.4, 1.5 and 1.7 stands as released, and each was
rebuilt to its manifest and signed off again from a clean checkout of the
release commit (R27 to R30). The RTL, bench, constraints and limits do not
change. The stronger proof of commit 5b91dea came after the release runs and
changes only ``formal/`` and ``tests/cases/``, which no build reads. The
changes:

* The project keeps one list of open items, ``signoff/pending``, and its copy
  of ``tb/pending`` is dropped, as the locked list allows. A row for one of
  the project's own steps is keyed by level and step without a colon (for
  example ``rxdsp_lp.compare-arrival``) with its figure in the reason, and a
  row for the sign-off command keeps the command's ``NAME:CHECK`` form. The
  verdict fails on a colon key that names a project step, which the command
  would stop on. Release 1.7's list could not have been used: beside
  ``tb/pending``, or with a row in the form that 1.7's verdict read, the
  sign-off command stopped in SIGNOFF ERROR.
* ``make signoff`` of every grade judges the project's steps against that
  list: OPEN while a listed step fails (exit 1 with ``--release``), FAIL on an
  unlisted failure, a stale row or a listed step that may never be listed
  (``compare-abstract`` of the lp top, ``handoff-eco`` of the released
  grades). ``make signoff-verdict-case`` runs the sign-off command on a list
  with a project row at all 12 levels, and CI runs it (Q1).
* ``make proof-ahb-reset`` proves the AHB slave's rules during a fabric reset
  without bound, on a model of the synchronizers whose first flop may resolve
  a change one edge late (M1). It closes the weakness listed since release
  1.0, that the three-cycle wait through a late release was unchecked. ``make
  proof-ahb-reset-cases`` shows the proof failing with the wait cut to two
  cycles, with OKAY answered for ERROR, and with the two faults that a probe
  of the first proof found surviving (M2): a write after a release wait
  decoded from the live address, and a capture that ignores ``ahb_ready``.
  The specification and interface
  now say that a transfer taken at the last edge before ``hresetn`` rises may
  end either way, and give the response of a wait cut by a new fall.
* The specification's sentence that the grades share their pins now says
  they share pin names, edges and layers, and 104 of the 647 places.
* The README is 175 lines instead of 452, and the release history has moved
  here, one section per release with one list of open weaknesses (1,097 lines
  before). The layout notes (1,088 lines before) explain the released layout
  first and each derivative by its differences. Comments in the flow,
  scripts, constraints, ECO, Makefiles and ``.ci/run`` were cut to labels and
  the few hazards, with every file equal to its last version once comments
  are removed.
* ``runs/signoff.csv`` holds the lp top's figures of its 1.7 layout (U22).

=====================================  ===================================================
figure                                 value (run)
=====================================  ===================================================
proof, k-induction and pdr             pass, induction back to step 2 of 8, 22 of 22
                                       covers, four faults caught, 34 s with its cases
                                       (M3; M1 before the probe M2)
verdict case                           lock PASS at 12 of 12 levels with a project row,
                                       SIGNOFF ERROR on a colon key, OPEN and FAIL as
                                       required (Q1)
coverage draws, top streams            808, 818, 676 and 820 windows in 8 draws each
                                       (``rxdsp_eco1``, ``rxdsp_1125_eco1``,
                                       ``rxdsp_compact``, ``rxdsp_lp``; D4), none judged
release runs, 1.0625 and 1.125 GHz     PASS, deliveries of 1.2, 1.3 and 1.5 equal to their
                                       manifests, 4,663 and 4,691 s (R27, R28)
release runs, compact and lp           PASS, deliveries equal to ``views_compact`` and
                                       ``views_lp``, lp top +4.3 / +5.0 ps, ``clk``
                                       -1.85 / +2.05 ps against 1.5, 3,196 and 3,760 s
                                       (R29, R30)
lp top record                          SIGNOFF PASS, 30 checks, 97.213 mW, 217,810 cells
                                       (U22)
CI on a clean clone                    24 passed, 0 failed, 981 s at 6 threads beside R30
                                       and U22 (commit 894b8bc), 842 s alone (5b91dea)
=====================================  ===================================================

Release 1.7
-----------

Release 1.7 is commit 95a61a2. It lays the low-power top out again with its
clock trees aimed at the arrivals that release 1.5 published, which makes it
a drop-in for 1.5 and closes release 1.6's one miss. Its top supersedes 1.6's
in ``views_lp/`` and is delivered as ``build/handoff/rxdsp_lp-1.7/``. The lp
tile, its views and its stream are 1.6's byte for byte. The RTL, bench,
clocks, port budgets, outlines, pins, grid, bumps and scan chains do not
change, nor do the released grades' files.

Run C1 traced 1.6's miss to the tree stage. Its balance had found no buffer
that narrowed the gap between the tiles' registers and the top's, so the
register tree lost its balance buffer and hung on the root's 292 um net,
shared with the trunk (``clk`` -19.25 ps at SS). The ``hclk`` tree took a
slower second level (+16.60 ps at SS). The changes:

* The tree stage (``flow/top/aim.tcl``) splits ``clk``'s root into a trunk
  head and a register head. It picks the register head, the register tree's
  first cell and a root chain by their estimated arrival at SS and FF against
  one table of 1.5's arrivals (``constraints/clock_arrivals.txt``), and
  weighs most the part of the error that a Vt trim cannot take out. The trunk
  head keeps the tiles' registers where the tree builder put them. ``hclk``'s
  first levels are sized the same way.
* A trim stage (``flow/top/trim.tcl``) corrects each clock on the last routed
  database by Vt alone, on the same footprints.
* The power recoveries keep every pin that a slowed cell drives under 256 ps
  of slew, and the ECO sizes up the drivers of its few electrical misses
  instead of running its whole repair (runs A1 and A2).
* ``make preroute-check`` gives flat timing and the tile budgets after the
  tree stage, ``make clock-paths`` each clock's cell and wire delay level by
  level, and ``scripts/slack_classes.tcl`` the top's worst slack by path
  class.
* The drop-in comparison has two parts. ``make compare-abstract`` may never
  be listed and stops ``make signoff``, and ``make compare-arrival`` may be
  listed. ``make signoff GRADE=lp`` judges the project's steps against
  ``signoff/pending`` and ends OPEN while a listed step fails (exit 1 with
  ``--release``). CI runs ``make signoff-verdict-case``, which shows the OPEN
  and FAIL paths.

Of the five attempts, A1 and A2 stopped at the ECO, A3 delivered within 5 ps
by only 0.75 ps, A4 moved the tiles' registers 17.8 ps against the top's, and
A5 is the release's layout. The design review holds cases K1 to K4.

==================================  ==============================  ==============================
figure                              1.6 (run)                       1.7 (run)
==================================  ==============================  ==============================
``clk`` mean arrival, SS / FF       390.3 / 248.4 ps (U19)          407.8 / 253.8 ps (U20)
``hclk`` mean arrival, SS / FF      205.0 / 124.0 ps (U19)          188.4 / 115.2 ps (U20)
largest arrival error against 1.5   19.25 ps (R17)                  2.05 ps (R26), 5 ps allowed
port registers from the mean        ``clk`` 9.8 ps (U19)            ``clk`` 9.0 of 47 ps, ``hclk``
                                                                    7.0 of 200 ps (U20)
tiles' registers less top's mean    -25.5 to -8.0 ps SS, -14.1 to   -28.7 to -6.8 ps SS, -11.9 to
                                    +1.3 ps FF                      +5.5 ps FF
receiver standard-cell power, TT    97.295 mW (U19)                 97.213 mW (U20), 97.86 allowed
top power at TT                     177.311 mW (U19)                177.229 mW (U20)
placed cells                        217,788 (U19)                   217,810 (U20), 218,434 allowed
setup at SS, tile and top           +3.6 ps, +4.8 ps (T18, U19)     +3.6 ps, +4.3 ps (T19, U20)
hold at FF, tile and top            +10.2 ps, +5.0 ps (T18, U19)    +10.2 ps, +5.0 ps (T19, U20)
flat timing, both modes             +3.6 / +5.0 ps (F14)            +3.6 / +5.0 ps (F15)
DFE loop, each tile, SS             +410.7 ps (F14)                 +410.7 ps (F15)
tile input budgets guaranteed       +38.6 / +8.5 ps (F14)           +32.3 / +5.7 ps (F15)
pins over the maximum budget        1,043 (F14)                     1,015 (F15)
hold buffers, top and receiver      1,183 and 6,487                 1,236 and 6,540
worst slew at the top, SS           0.307 ns (U19)                  0.310 ns (U20)
SLVT share, tile and top            0.9%, 0.6%                      0.9%, 0.7%
static IR drop, tile and top        0.41%, 1.86% (T18, U19)         0.41%, 1.86% (T19, U20)
==================================  ==============================  ==============================

The tile's run T19 ends in SIGNOFF PASS with 29 checks and T18's figures, and
the top's run U20 in SIGNOFF PASS with 31. Before routing, ``make
preroute-check`` (E1) found the tile budgets kept. R26 ran ``make signoff
GRADE=lp SIGNOFF_FLAGS=--release`` on a clean clone of the release commit
with empty HOME and build folders, in 3,062 s at 6 threads. It rebuilt both
levels (the tile to 1.6's hashes) and a delivery equal to
``views_lp/MANIFEST`` byte for byte, ``compare-abstract`` found 647 of 647
pins equal, both levels passed ``signoff run --release`` (28 and 30 checks),
every project step passed and the target exited 0. Two release runs before
it stopped on faults of the target, each fixed in a commit of its own: R21
(commit 24069d4) on a comma in a make conditional, and R25 (commit 419a1c7)
on a failing case whose late arrival still fell inside the window. R22 to R24
rebuilt releases 1.2 to 1.5 from clean clones of commit 0da5283 to their
manifests. CI on commit 3836c2f passed 23 steps and failed none in 1,093 s.
The coverage draws of D3 brought the 1.5 and 1.4 top streams to 7 draws each
and the 1.7 top stream to 5. The draws that were not made stand in the open
weaknesses.

Release 1.6
-----------

Release 1.6 is commit 5787190. It lays the 1.0625 GHz design out again for
power, as the levels ``rxdsp_tile_lp`` and ``rxdsp_lp`` (``GRADE=lp``) beside
the released ones, with their views in ``views_lp/`` and the delivery
``build/handoff/rxdsp_lp-1.6/``, which release 1.7 supersedes. The RTL,
bench, clocks, port budgets, outlines, grid, bumps and scan chains are
release 1.2's. The goals were 90% of 1.2's standard-cell power at each level
(10.52 mW for the tile and 97.86 mW for the receiver), with no more placed
cells than 1.2's 218,434.

A breakdown of release 1.2's power by cell class (runs B1 and B2) chose the
levers, each judged first by a stage estimate and then by sign-off's power
check (runs L1 to L14):

* Tile: placement at 0.75 density (0.68 released), ``BUFx6f`` LVT clock
  leaves in clusters of 30 sinks (``BUFx12f`` in 24), Vt recovery after hold
  repair, on the global routes and in the ECO on the extracted wires (wires
  kept), registers back to ``SDFHx1``, and setup repair on the global routes
  only where it misses. Cells on paths through the tile's pins keep their Vt
  and size.
* Top: repair buffers stepped down in size and Vt recovered on the global
  routes, Vt recovered again in the ECO, output ports padded to 30 ps of hold
  at FF, and the ECO's measured setup guard. The register tree and the
  electrical repair margins stay the released ones. Repair to 80% of the slew
  limits cost 5,546 more cells and 0.59 mW for setup (L13).
* ``make power-classes`` classes sign-off's instance power,
  ``scripts/stage_power.tcl`` estimates a stage's power with the bench's
  activity, ``scripts/held_registers.py`` counts the registers that the
  free-running clock holds, and ``scripts/clock_wire.tcl`` measures the clock
  network.
* ``make tile-budget`` also compares the tile's maximum budgets with what the
  top takes at SS, and fails on a negative flat slack.
* ``make compare-dropin`` compares the top with 1.5's abstract and published
  clock arrivals.
* The ECO's guard reads the endpoint behind delay cells stacked two deep.
* CI adds the lp configurations and the lp tile through global placement,
  and runs the compact derivative's bench once, as the 1.0625 GHz grade's.

The design review holds cases P1 to P6.

==================================  ==============================  ==============================
figure                              1.2 (run)                       1.6 (run)
==================================  ==============================  ==============================
tile standard-cell power, TT        11.692 mW (B1)                  10.508 mW, -10.1% (T18)
receiver standard-cell power, TT    108.736 mW (B2)                 97.295 mW, -10.5% (U19)
tile power and top power, TT        21.695, 188.756 mW (B1, B2)     20.510, 177.311 mW (T18, U19)
tile clock network                  310 cells, 7,389 um, 2.237 mW   304 cells, 6,551 um, 1.629 mW
setup at SS, tile and top           +38.7 ps, +16.9 ps (T8, U12)    +3.6 ps, +4.8 ps (T18, U19)
hold at FF, tile and top            +11.2 ps, +5.1 ps (T8, U12)     +10.2 ps, +5.0 ps (T18, U19)
flat timing, both modes             +16.9 / +5.1 ps (R9)            +3.6 / +5.0 ps (F14)
DFE loop, each tile, SS             +411.6 ps (F7)                  +410.7 ps (F14)
placed cells                        218,434 (U12)                   217,788 (U19)
hold buffers, tile and top          629 and 878                     663 and 1,183
tile input budgets guaranteed       +25.8 / -2.9 ps (R9)            +38.6 / +8.5 ps (F14)
``clk`` arrival, port registers     409.6 ps SS, 251.7 ps FF        390.4 ps SS, 248.4 ps FF
SLVT share, tile and top            15.2%, 9.0%                     0.9%, 0.6%
static IR drop, tile and top        0.46%, 1.97% (T8, U12)          0.41%, 1.86% (T18, U19)
``fec_data`` in the consumer check  --                              +6.3 ps hold at FF
==================================  ==============================  ==============================

T18 and U19 end in SIGNOFF PASS (28 and 30 checks) with both goals met. The
top's abstract is 1.5's pin for pin, but its trees were built again and the
mean clock arrival at its port registers moved by up to 19.25 ps (5 ps
allowed), so 1.6 was not a drop-in for 1.5, and the integration notes
published its own arrivals. R17 ran ``make signoff GRADE=lp
SIGNOFF_FLAGS=--release`` on a clean clone of the release commit in 2,801 s
at 6 threads. It rebuilt both levels and a delivery equal to
``views_lp/MANIFEST``, and both levels passed ``signoff run --release``, but
the drop-in comparison failed on the clock arrivals and the target failed
with it. That miss stood in no pending row. Release 1.7 closed it. R18 to R20
rebuilt releases 1.2 to 1.5 from clean clones to their manifests. The lp
streams got their first coverage draws (D2), while the 15 draws that the 1.5
and 1.4 top streams still lacked were not run.

Release 1.5
-----------

Release 1.5 is commit 8d3bb55, a metal-only ECO of both released grades. The
streams of releases 1.2 and 1.3 draw the SRAM's unused pins as 36 nm stubs of
M4 in every tile, which break M4.W.5 (44 nm), as the compact top's run U14
found. The ECO levels ``rxdsp_tile_eco1`` and ``rxdsp_eco1`` (on 1.2's final
databases) and ``rxdsp_tile_1125_eco1`` and ``rxdsp_1125_eco1`` (on 1.3's)
write the released databases again unchanged and stream them with every SRAM
pin 44 nm long (``eco/``). The deliveries ``build/handoff/rxdsp_eco1-1.5/``
and ``build/handoff/rxdsp_1125_eco1-1.5/`` (views in ``views_eco1/`` and
``views_1125_eco1/``) supersede 1.2's and 1.3's. Only the GDS differs, apart
from the first line of each text view, which names the release. This closes
the stub weakness for both grades, although the 1.2 and 1.3 GDS files keep it.
The compact derivative stays as release 1.4 delivered it.

Other changes:

* ``make signoff`` of a released grade rebuilds its frozen levels and their
  delivery, then the ECO, and signs off the ECO levels with the project's
  checks, the stream and delivery comparisons among them.
* The delivered netlists are no longer committed under the views folders.
  The manifests keep their hashes.
* Each released configuration's modes, budgets and power feed moved into
  ``signoff/LEVEL_layout.toml``, which its ECO level includes.
* ``make drc-draws``, ``drc-coverage`` and ``stub-windows`` run further
  ``drc`` draws and count the windows checked.

All four ECO levels end in SIGNOFF PASS in their recorded runs (T15 and T16
with 29 checks, U16 and U17 with 31), with ``frozen`` finding no change and
every figure equal to the released run's (T8, U12, T10, U13). ``make
compare-streams`` finds 521 SRAM pin shapes of M4 replaced at each level and
nothing else. At a seed whose draw holds a stub window, the released streams
break M4.W.5 and the ECO streams do not (W1 to W4). R15 and R16 ran ``make
signoff SIGNOFF_FLAGS=--release`` (``GRADE=1125`` for R16) on clean clones,
in 68 and 69 minutes at 6 threads. Each rebuilt its grade's released levels to
``views/MANIFEST`` or ``views_1125/MANIFEST`` byte for byte, then the ECO to
``views_eco1/MANIFEST`` or ``views_1125_eco1/MANIFEST``. Both ECO levels
passed ``signoff run --release``, and every project check passed. CI on
commit ac9efcd passed its 19 steps in 948 s. The coverage draws of D1 checked
101 and 104 of the ECO tiles' 143 windows in 22 draws each and 88 of the
compact tile's 110 in 21, but the three top streams only in 3 draws each
against 8.

Release 1.4
-----------

Release 1.4 is commit 9d2ee27, the compact derivative of the 1.0625 GHz
design (levels ``rxdsp_tile_compact`` and ``rxdsp_compact``,
``GRADE=compact``). The RTL, testbench, 941 ps clock, budgets and layers are
release 1.2's. The tile's standard-cell rows are sized for 65% starting
utilization of its cells, taps and hold reserve instead of 60% of the core,
which gives a tile of 108.432 x 90.72 um (9,837 um2, 18.5% less) and a top of
498.96 x 249.48 um (124,481 um2, 13.9% less). The delivery is
``build/handoff/rxdsp_compact-1.4/`` (views in ``views_compact/``). The
changes:

* The floorplan check holds the derivative's tile to 65% of its rows and
  reports both readings of the starting utilization for every tile.
* The tile's hold stage can put setup repair's SLVT scan flops back to LVT
  (469 of 487 in the derivative), which cut its scan-shift hold buffers from
  113 to 40.
* The top's M7 straps stand either side of the tiles' centre lines and M9 in
  pairs astride them, with bump columns over the tiles (grid study I1).
* The ECO's setup guard measures each delay cell's cost where it is
  legalized, and its counts fail on an endpoint behind a delay cell with
  under 10 ps of setup (``make check-guard-case``). Release 1.3's guard had
  let two cells onto ``adc_data`` inputs that cost 64 ps routed.
* The derivative's stream draws the SRAM pins 44 nm long, since the unused
  36 nm pins broke M4.W.5 in U14.
* ``make congestion-tile`` draws the router's congestion map, and ``make
  grid-study`` repeats I1.

The design review holds cases C1 to C5.

==================================  ===============================================
figure                              value (run)
==================================  ===============================================
tile placed, before the tree        +25.7 ps of setup at SS
setup at SS, tile and top           +34.2 ps, +16.0 ps (T14, U15)
hold at FF, tile and top            +10.6 ps, +5.0 ps (T14, U15)
flat timing, both modes             +16.4 ps setup at SS, +5.1 ps hold at FF (F11)
DFE loop, each tile, SS             +439.2 ps (F11)
consumer check                      ``adc_data`` +46.1 ps setup at SS and +20.6 ps
                                    hold at FF, ``fec_data`` +195.8 ps and +9.9 ps
static IR drop, tile and top        0.61%, 1.23% (T14, U15; estimates)
power at TT                         21.49 mW a tile, 186.6 mW in all (estimates)
placed cells                        24,316 a tile, 25,078 top, 219,606 in all (+7.1%)
hold buffers                        301 a tile, 818 at the top
tile input budgets guaranteed       +21.6 / -1.0 ps against 20 / -11 ps in use
==================================  ===============================================

T14 and U15 end in SIGNOFF PASS (28 and 30 checks). R12 ran ``make signoff
GRADE=compact SIGNOFF_FLAGS=--release`` on a clean clone of the release
commit in 25 minutes at 6 threads. It rebuilt both levels and a delivery
equal to ``views_compact/MANIFEST`` byte for byte, both levels passed
``signoff run --release``, and flat timing, ``make tile-budget``, scan shift,
the four-state check, the layout checks and the guard's case passed. R13 and
R14 rebuilt both released grades from clean clones of the same commit to
``views/MANIFEST`` and ``views_1125/MANIFEST``. CI on the release commit
passed its 18 steps in 652 s. The compact tile had three coverage draws
besides T14's, and the top none.

Release 1.3
-----------

Release 1.3 is commit 6438d20, a second speed grade of the block at
1.125 GHz (888 ps), levels ``rxdsp_tile_1125`` and ``rxdsp_1125``
(``GRADE=1125``). The RTL, testbench, outlines and layers are release 1.2's,
and the 1.0625 GHz grade stays as 1.2 delivered it. The delivery is
``build/handoff/rxdsp_1125-1.3/`` (views in ``views_1125/``), which release
1.5 supersedes. The changes:

* ``constraints/grade.tcl`` gives each grade's period and tile input budgets,
  and the constraints derive every other figure from the period. The
  1.0625 GHz grade's stand-alone constraints stay byte for byte 1.2's.
* The grade's tile keeps the released outline, and its top widens M8 and M9
  and stands the bumps in columns over the tiles (layout notes, The 1.125 GHz
  grade).
* The ECO can give output ports a hold floor of their own, keep setup-short
  endpoints out of hold padding and swap their delay cells to SLVT. Only this
  grade uses these.
* Flat timing fails on a miss and counts the top's port budgets from the
  top's own registers, as sign-off does. Release 1.2's flat figure of
  +22.5 ps (F7) counted from a mean that took in the tiles' registers, and
  the present script reads +16.9 ps on the same layouts (R9).
* ``make tile-budget`` reports each grade's margin and is a step of ``make
  signoff``, and ``make sram-paths`` reports the SRAMs' clock offset and
  paths.

The design review holds cases G1 to G6.

==================================  ===============================================
figure                              value (run)
==================================  ===============================================
first synthesis of the tile         22,590 cells at 888 ps (22,823 at 941 ps)
tile placed, before the tree        +10.0 ps of setup at SS
setup at SS, tile and top           +30.5 ps, +6.5 ps (T10, U13)
hold at FF, tile and top            +1.0 ps, +3.0 ps (T10, U13)
flat timing, both modes             +6.4 ps setup at SS, +3.1 ps hold at FF (F10)
DFE loop, each tile, SS             +311.1 ps (F10)
``fec_data`` port slacks            +220.0 ps setup at SS, +44.6 ps hold at FF (U13)
static IR drop, tile and top        0.48%, 1.57% (T10, U13; estimates)
power at TT                         22.14 mW a tile, 193.1 mW in all (estimates)
placed cells                        24,078 a tile, 23,014 top, 215,638 in all (+5.2%)
hold buffers                        199 a tile, 887 at the top
tile input budgets guaranteed       +33.5 / -2.4 ps against 20 / -11 ps in use
==================================  ===============================================

T10 and U13 end in SIGNOFF PASS (28 and 30 checks). R10 ran ``make signoff
GRADE=1125 SIGNOFF_FLAGS=--release`` on a clean clone of the release commit.
It rebuilt both levels and a delivery equal to ``views_1125/MANIFEST`` byte for
byte, both levels passed ``signoff run --release``, and every project check
passed. R9 (commit cd0de45) and R11 (the release commit) did the same for the
1.0625 GHz grade and reproduced ``views/MANIFEST``. The grid change was
judged on the drop alone.

Release 1.2
-----------

Release 1.2 is commit 49c20fe. It removes hold buffers and cells at their
causes, with the RTL, outlines, limits and bench of release 1.1. Each tile
now holds 629 hold buffers (1,923 in 1.1) and the top 878 (2,732), and the
design 218,434 placed cells, 6.6% over the plan where 1.1 was 13.4% over.
The delivery is ``build/handoff/rxdsp-1.2/`` (views in ``views/``), which
release 1.5 supersedes. The changes:

* The tile's SRAMs hang two buffers up the clock tree, 33.1 ps ahead of the
  registers' mean at FF (56.8 ps at SS, paid by the write paths' setup, which
  keep +278.6 ps). Their inputs take 38 delay cells instead of 824.
* The tile's minimum input budgets are derived from what the top guarantees
  at its pins (``make tile-budget``; specification, Timing budgets): 20 ps for
  the functional inputs and -11 ps for ``scan_in``, in place of 0.
* The tile's scan chains are restitched leaf by leaf after the clock tree, as
  the top's are.
* The top's hold repairs on estimated and on the flow's own extracted wires
  aim at 0 ps and leave the paths from the tiles to the ECO, which repairs
  them on sign-off's extraction to 5 ps.

The design review holds three cases of this change.

==================================  =================================================
figure                              value (run)
==================================  =================================================
setup at SS, tile and top           +38.7 ps, +16.9 ps (T8, U12)
hold at FF, tile and top            +11.2 ps, +5.1 ps (T8, U12)
flat timing, both modes             +16.9 ps setup at SS, +5.1 ps hold at FF (R9)
DFE loop, each tile, SS             +411.6 ps (F7)
throughput                          30.00 symbols per cycle (bench in U12)
worst slew, top                     0.196 ns against 0.32 ns (U12)
static IR drop, tile and top        0.46%, 1.97% (T8, U12; estimates)
power at TT                         21.70 mW a tile, 188.8 mW in all (estimates)
placed cells                        218,434 against the plan's 205,000 (U12)
==================================  =================================================

T8 and U12 end in SIGNOFF PASS (28 and 30 checks). R7 and R8 ran ``make
signoff SIGNOFF_FLAGS=--release`` on a clean clone of the release commit with
an empty build folder. Both levels were rebuilt, the delivery equalled
``views/MANIFEST`` byte for byte, both levels ended in SIGNOFF PASS with their
``record`` checks passing against T8 and U12, and the project's checks
passed. One tile mutant survives in R7, where the tile's own bench does not
count, and the bars are met. CI on the release commit passed 7 steps and
failed none.

Release 1.1
-----------

Release 1.1 is commit c9a98b9. Its layouts, views and delivery come from
commit ae2af50, built by the flow of commit 7bc5da3 from the RTL of commit
e5e3d8b. It closes two of release 1.0's weaknesses:

* The tile's ``rtl`` check, open in 1.0 on a row that blamed the sign-off
  command, failed because of the RTL. The check's reading makes each
  unpacked register array one flat vector or a memory, while synthesis names
  the flops by element and bit, so 2,100 flops of 36 arrays carried different
  names. The arrays of ``tile_ffe``, ``tile_corr``, ``tile_demap_pair``,
  ``tile_spec_pair`` and ``tile_dfe_spec`` are packed now (``make
  check-register-names``), and ``make equiv-released-tile`` proves the new RTL
  equal to 1.0's register by register.
* The 11.5 ps of ``adc_data`` setup that 1.0's delivered model seemed to gain
  came from the consumer check's own wrapper (a driver cell on the block's
  clock pin), not from the model. The wrapper is fixed.

Other changes:

* The tile's views read the wires that sign-off extracts, and every view is
  measured against its level's own timing at each port and corrected before
  use. Release 1.0's tile views fail that check by up to 5.7 ps of hold (run
  V6).
* The ECO reads the wires ahead of the constraints, as sign-off does, and the
  top has a second hold pass at FF alone, after U10 failed hold by 0.16 ps on
  two ``adc_data`` inputs.
* The tile's place stage keeps its input ports' buffers from repair (T6), and
  the top was laid out again from its floorplan on the new tile views.
* Power and IR drop count each SRAM both with its Liberty's power and with
  the specification's 2 mW.
* The testbench files are locked, with ``tb/pending`` holding the one row
  ``*``, and ``signoff/pending`` is gone.

====================================  =================================================
figure                                value (run)
====================================  =================================================
setup at SS, tile and top             +38.0 ps, +8.6 ps (T7, U11)
hold at FF, tile and top              +10.9 ps, +4.9 ps (T7, U11)
flat timing, both modes               +16.4 ps setup at SS, +8.9 ps hold at FF (F5)
DFE loop, each tile, SS               +405.8 ps (F5)
worst slew, top                       0.176 ns (U11)
static IR drop, tile and top          0.44%, 1.97% (T7, U11; estimates)
power at TT                           21.36 mW a tile, 189.2 mW in all (estimates)
placed cells                          232,525, 13.4% over the plan (U11)
====================================  =================================================

T7 and U11 end in SIGNOFF PASS (28 and 30 checks), after U10 had failed
``slack`` alone. R5 and R6 ran ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of the release commit in about 50 minutes at 6 threads, rebuilt a
delivery equal to ``views/MANIFEST`` and passed at both levels. The top's
setup margin fell from +47.0 ps to +8.6 ps, since the top was laid out again
and the ECO's hold cells cost about 8 ps on the ``adc_data`` inputs. Its
2,732 hold buffers and the 1,923 in each tile were left to release 1.2.

Release 1.0
-----------

Release 1.0 is commit 7f0a166, the receiver ``rxdsp`` with eight hardened
``rxdsp_tile`` tiles on ASAP7 at 1.0625 GHz. Its layout, views and delivery
come from commit cbea34b. Commit d523420 after it takes the date out of the
delivered SPEF files.

Release 1.0 is not signed off. One row stood in ``signoff/pending``, so
neither level reached SIGNOFF PASS. Sign-off's reading of the RTL misnamed one
register bit of the tile's FFE (``u_ffe.cs_s_q[3][16]``), and its ``rtl``
check could not pair the nine FFE output registers behind it. The bit is not
constant (``make check-ffe-bit`` of that release), and ``make
equiv-final-tile`` proves the final tile netlist equal to the RTL in that
check's stead. Every other check passed at both levels. T5 and U9 end OPEN,
and the ``--release`` runs R1 to R4 end in FAIL on that row. R3 and R4 ran on
a clean clone of commit d523420 and rebuilt a delivery equal to
``views/MANIFEST`` byte for byte. Release 1.1 closed the row.

==================================  =================================================
figure                              value (run)
==================================  =================================================
setup at SS, tile and top           +35.5 ps, +47.0 ps (T5, U9)
hold at FF, tile and top            +6.8 ps, +5.8 ps (T5, U9)
DFE loop, each tile, SS             +368.5 ps (F3)
worst slew, top                     0.220 ns (U9)
static IR drop, tile and top        0.46%, 1.97% (T5, U9; estimates)
power at TT                         21.7 mW a tile, 189.3 mW in all (estimates)
placed cells                        225,694 against the plan's 205,000
==================================  =================================================

Open weaknesses
---------------

These were found by the runs, the bench or by reading the design, and are
open. A weakness that a release closed is given in that release's section.

* The AHB slave's reset rules are proved on a model of the synchronizer and
  of the slave's own flop on ``hresetn`` (M4), not on their cells, and the
  proof's ERROR rule is stated through the synchronizer's first flop. The
  proof does not cover the read data of ``STATUS``, the correlation words and
  ``LOOP``, the committed set taking the shadows on a commit, or the value of
  a cut read, which the specification leaves open.
* The slave's own flop on ``hresetn`` is one flop on an asynchronous pin
  that feeds logic. Sign-off takes its crossing on the listed reason alone
  (``other``), since the command verifies no synchronizer of fewer than two
  stages, and the bench's ``reset_ready`` run is its only test in simulation.
* The snapshot mend rests on the compute side seeing every fall of the
  request, which a fabric reset holds low for four ``hclk`` cycles at least.
  The bench's ``snapshot_reset`` run tests it eight times; no proof covers
  it.
* The main bench holds no snapshot or commit to its bound in ``hclk``
  cycles, since its waits allow 400 polls of ``STATUS``. The snapshot bench
  holds each snapshot to its 22 cycles, but a release run does not count it,
  and no run holds ``COMMIT_BUSY``, a pending transfer or the reload after a
  compute reset to theirs (10, 10 and 5 cycles), so a fault that only delays
  a set transfer can pass (design review, row K2).
* No mutant survives in the whole sign-off runs. In a release run, where the
  tile's own bench does not count, one tile mutant survives
  (``u_control.seg_start`` stuck at 1 in the logic of ``u_input.rd_half``),
  since the top never changes ``seg_half`` between segment starts. The bars
  are met (19 of 20 control mutants, R7).
* Earlier mutant draws left five survivors that no legal stimulus reaches. A
  term of the speculative slicer (``tile_spec_pair``, line 162) needs R(1) >=
  R(0) + 32 together with R(2) > R(4) + 64, which the linear form of the
  slicer's distances rules out. ``top_coef_link.armed`` stuck at 1 matters
  only for a compute reset shorter than the 16 ns minimum.
  ``top_readback``'s ``last_word`` term cannot hold while the read-back is
  idle. Every snapshot walk overwrites the reset value of
  ``top_corr_sum.corr_snap`` before its first read. ``tile_control.half_pend``
  inverted differs only for two segment starts within 15 cycles, which the
  interface does not allow.
* The kit has no SRAM layout. The tile's GDS draws the SRAM's pins from its
  LEF, so LVS traces the routes to the SRAM pins but not inside it, and paths
  through the SRAMs rest on their typical-only view with a 10% derate. Power
  and IR drop count each SRAM twice, with its Liberty's power (about 3.0 mW)
  and the specification's 2 mW that the sign-off limits add (10.0 mW for a
  tile's two SRAMs in T8), so both are estimates. At the top each tile is one
  load on its M6 straps, counted with 21.7 mW (22.14 mW in the 1.125 GHz
  grade, 21.49 mW in the compact derivative, 20.51 mW in the low-power
  layout). The SRAMs' clock offset rests on their view's 50 ps of hold.
* The view correction works from one point of each table (clock at the edge,
  no input slew, 5 fF of load) and shifts the whole table by that point's
  optimism plus 0.5 ps. A consumer far from that point may see a difference
  of a few tenths of a picosecond.
* ``drc`` samples its windows (36 of the tile's 143 and 292 of the top's
  1,458 in a run). The tile layouts of 1.9 are those that D1 and D2 drew 20
  to 22 times, but the 1.9 top streams are new and have one draw each, that
  of their sign-off run, against the plan's 8. The windows left lie mostly
  over the tiles. No draw found a judged marker.
* The 1.2 and 1.3 GDS files keep the SRAM's 36 nm M4 pins, on the input
  SRAM's 32 unused read bits and on pins of the output SRAM that W4 found,
  and must not be used. A chip must keep the block's copy of
  ``fakeram7_64x256``, since one drawn from its LEF elsewhere, or a merge
  where the first cell wins, brings the stubs back (integration notes,
  section Release 1.5 and the SRAM pins).
* The two grades' abstracts share pin names, edges and layers but only 104
  of the 647 pins' places (found in release 1.6 by ``make compare-dropin``),
  so a chip planned for one grade routes its pins again for the other.
* The 1.0625 GHz top's margins are thin: hold +5.1 ps at FF (G12) on a
  path from ``u_tile7``'s correlation output, the ECO's floor, and its tile
  budget keeps 0.95 ps over the 20 ps in use on ``seg_start``.
* The top's registers and the tiles' do not see the clock together at both
  corners (-14.9 to -2.4 ps at SS, +3.3 to +13.1 ps at FF in U12). The trunk
  is mostly wire and the register tree mostly cells, so one balance buffer
  cannot match both corners. The 1.9 tops were not measured this way.
* The design holds 217,057 placed cells against the plan's 205,000 (+5.9%,
  G12), the 1.125 GHz grade 216,769, the compact derivative 221,814 and the
  low-power layout 218,231 (G16). The tile's 411 delay cells on its inputs come
  mostly from its 12 ps hold repair margin on top of its 20 ps budget (run
  record of release 1.2). The compact top holds 2,208 more cells than in 1.4
  (27,286, G10), which was not traced.
* Of the fall in the tile's hold buffers from 1.2 to 1.3, the SLVT scan flops
  and the SRAM clock offset are traced. Why 1.2's repair at global route
  padded past its margin, and why its port registers sit 2.1 ps later, are
  not (run record of release 1.4).
* The 1.125 GHz grade's margins are thinner still: the tile's hold +1.0 ps
  at FF on ``scan_in[0]`` (T10), and the top's hold +2.0 ps at FF (G9), with
  +2.1 ps in flat timing. The grade's ECO prices a delay cell at 70 ps of
  setup, and the measured guard of release 1.4 is not used by this grade.
* The 1.125 GHz grade's drop figures rest on 22.14 mW a tile and on the
  specification's SRAM estimate. Its grid widths were chosen on the drop
  alone, with no look at the V7 and V8 arrays beyond sign-off's ``drc`` and
  ``grid``.
* The compact top's setup fell to +8.3 ps at SS (G10) from +16.0 ps.
* The low-power top's ``clk`` arrival misses release 1.5's by 7.6 ps at SS
  and 8.8 ps at FF, where 5 ps are allowed (G16, listed in
  ``signoff/pending``), so it is no longer a drop-in for 1.5 in ``clk``. The
  1.9 netlist gave its register tree one more level, the aim can take out no
  level, and the trim corrects by Vt alone, which moves FF by 0.31 of SS and
  so takes out little of an error that is alike at both corners. Three
  attempts missed (G11, G14, G16). A chip that took 1.6 must balance its
  clocks again in any case.
* The other tops keep their pins but not their clock arrivals: ``clk`` moves
  by up to -33.0 ps (1.125 GHz grade at SS) and ``hclk`` by up to +13.1 ps
  (integration notes, section Release 1.9).
* The low-power layout spent its setup margins on power. The tile keeps
  3.6 ps at SS (38.7 ps in 1.2, T19), flat timing 3.6 ps (G16) and the top
  5.0 ps (G16), and the top's worst slew is 0.315 ns at SS against 0.32 ns.
* The low-power top's ECO mends its electrical misses by sizing their
  drivers up. The whole repair, which the other levels use, buffered some
  5,000 nets into the tiles for two slew misses on this top (A1), so a level
  with many misses would need another way.
* The tile's 60% maximum input budget is not what the top keeps. On 1,117
  pin paths of the 1.9 low-power top (462 of the 1.125 GHz top, 103 of the
  compact top, none of the 1.0625 GHz top) the top takes more, and flat
  timing holds them all. The lp tile's Vt recovery leaves the cells on those
  paths alone.
* The low-power layout moved hold between classes: 174 delay cells at the
  tile's SRAM inputs (38 in 1.2), since the SRAMs' clock is 46 ps ahead at SS
  instead of 57, and at the top 902 delay cells in 1.9 (G16), most on paths
  from the tiles, whose registers see the clock about 32 ps before the top's
  at SS.
* In every tile 613 registers hold their value on 98% of the clock edges
  (0.844 mW a tile, B1). Gating them is a change of the RTL, left for later.
* The stage power estimate (``scripts/stage_power.tcl``) reads about 2% over
  sign-off's (11.889 against 11.692 mW on 1.2's tile), and the setup repair
  behind each clock tree moved it as much as the tree itself. Levers were
  judged on classes, not totals.
* The verdict's case runs the sign-off command's ``lock`` from a copy of the
  project root. In a clean clone, and so in CI, the copy has no locked set
  beside it and ``lock`` is not applicable there; it compared only in Q1,
  whose copy stood beside the locked set.
* The trim stage's setup of the tiles' clock pins repeats ten lines of the
  released ECO (``flow/top/eco.tcl``), which stays unchanged so that the
  released grades rebuild as they are. The Vt recovery pair of 1.6 is
  repeated likewise.
