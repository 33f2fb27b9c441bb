Release 1.8: one list of open items, the AHB slave's reset rules proved, a short hand-off
=========================================================================================

Release 1.8 changes no layout and no delivered file. It gives the project one
list of open items that the sign-off command accepts, proves the AHB slave's
rules during a fabric reset, which no simulation can reach, and shortens the
README, the documents and the scripts' comments. This record gives the runs
that decided each part, in the order they ran.

One list of open items (Q1)
---------------------------

Release 1.7's ``make signoff GRADE=lp`` judged the project's steps against
``signoff/pending``, but its OPEN path could not run with the sign-off
command. With the project's ``tb/pending`` (the row ``*``) beside it, any
``signoff/pending`` stopped every run of the level in ``SIGNOFF ERROR: there
are two lists of open items``, and a row keyed ``rxdsp_lp:compare-arrival``,
the form that the verdict read, stopped it in ``SIGNOFF ERROR: ... must name
one check of this configuration``. The case of 1.7 ran the verdict script
alone on made-up files, so it did not see either.

The project now keeps ``signoff/pending`` alone. A project row is keyed
``LEVEL.STEP`` with no colon, which the sign-off command leaves to the
project, and a sign-off row keeps the command's ``NAME:CHECK`` form. The
verdict (``scripts/project_verdict.py``) reads every key, judges the project's
steps by the keys without a colon, and fails on a colon key whose check names a
project step. The released grades' ``make signoff`` (``signoff-eco``) now
judges its steps the same way, with ``handoff-eco`` (the delivery against its
manifest) never listable, as ``compare-abstract`` is for the lp top.

Q1 is ``make signoff-verdict-case`` on the files of commit 894b8bc, run with
its copy of the project root placed beside the locked set, so that ``lock``
compares. In CI and in a clean clone the copy lies under the build folder,
where ``lock`` is not applicable, and ``design`` runs beside it so that the
command has something to judge (``runs/excerpts/Q1-verdict-case.txt``):

==============================================  ==========================================
case                                            outcome
==============================================  ==========================================
listed ``rxdsp_lp.compare-arrival``, release    OPEN, exit 1
the same without ``--release``                  OPEN, exit 0
listed ``rxdsp_lp.compare-abstract``            FAIL (may never be listed)
row under a step that passed                    FAIL (remove the row)
unlisted failure of ``flat-timing``             FAIL
row keyed ``rxdsp_lp:compare-arrival``          FAIL (project step in the command's form)
``--only lock,design``, 12 levels, case list    lock PASS 12 of 12, SIGNOFF PARTIAL, exit 0
``--only lock``, ``rxdsp_lp:compare-arrival``   SIGNOFF ERROR, exit 2
==============================================  ==========================================

The case took 105 s with four levels at a time.

The proof (M1)
--------------

``make proof-ahb-reset`` proves the rules of the specification's section AHB
during a fabric reset on ``top_regs``. For the proof alone, the fabric reset
synchronizer and the synchronizers of ``cmp_reset`` and the set-loaded level
are replaced by a model whose first flop takes a change of its input at the
first edge after it or at the next, as the solver chooses, and whose second
flop is the RTL's. ``hresetn`` stays low for at least 4 edges. The master
holds its address phase while ``ahb_readyout`` is low (but for the first
ERROR cycle, where AHB-Lite lets it cancel) and is free otherwise, also while
``hresetn`` is low. Write data, the status inputs and the correlation values
are free, and the slave starts in an arbitrary state. Transfers are tracked
from the third step, since the bus outputs of the first two still hold
power-up values.

M1 ran on commit 894b8bc (``runs/excerpts/M1-proof.txt``):

==========================  ====================================================
part                        result
==========================  ====================================================
k-induction, smtbmc and z3  basecase and induction pass (depth 8, induction
                            successful back to step 2), 3 s
abc pdr                     PASS, 2 s
covers, smtbmc and z3       15 of 15 reached, at steps 2 to 8, 1 s
wait cut to two cycles      ``reference_wait`` fails at step 5 (basecase)
OKAY answered for ERROR     ``reference_error1`` fails at step 3 (basecase)
both targets                16 s
==========================  ====================================================

The covers include a transfer taken while ``hresetn`` is low, a three-cycle
wait, a transfer at the last edge before the rise ending normally and with
ERROR, one taken earlier ending with ERROR, a wait cut by a new fall ending
with OKAY and with ERROR, and the fifth cycle of internal reset reached with
a long and a short reset, with a transfer in its data phase and from a
power-up wait. The two faults are ``tests/cases/ahb_reset_wait_two.patch``
and ``ahb_reset_error_okay.patch``. ``make proof-ahb-reset-traces`` wrote
their traces (``tests/cases/ahb_reset_*.yw``), and ``make
proof-ahb-reset-cases`` replays each through the proof's own model: it fails
on the faulty copy and passes, with every assumption kept, on the RTL as it
is. The proof passes on the released RTL, so no functional ECO follows.

Writing the rules out showed two points the specification had not said. A
transfer taken at the last edge before ``hresetn`` rises may complete
normally or get ERROR, since the slave sees it exactly as one taken at the
first edge after with a slow synchronizer. A transfer still waiting when
``hresetn`` falls again has no effect and ends with OKAY, or with ERROR for an
access in error. The specification and the interface now say both. The
ERROR rule is stated through the synchronizer's first flop: a transfer taken
two or more edges before the flop samples the rise gets ERROR. In pin terms
that holds only when ``hresetn`` had been low for a while, because after a
high of one or two cycles the same transfer falls under the rule of a wait
cut by a new fall.

A probe of the proof (M2) and the stronger proof (M3)
-----------------------------------------------------

M2 ran the proof of 894b8bc on five further faults of ``top_regs``, each a
copy of the RTL that a careful reader would expect the proof to catch
(``runs/excerpts/M2-proof-probe.txt``). Three failed it: a ``CTRL`` write that
reaches the shadow during internal reset (``reset_ctrl``), an ERROR cut to one
cycle by a new reset (``cut_response``) and the read data of a waited read
taken from the live address (``reference_read_id``). Two survived, and both
break the interface: a ``CTRL`` write after a release wait decoded from the
live address instead of the captured one, and an address phase taken without
``ahb_ready``. The first slipped through because the effect of a write was
checked on the slave's internal write strobe and captured address, not on the
registers. The second because ``ahb_ready`` was tied to the slave's own
``ahb_readyout``, so the proof covered a bus with this slave alone.

The harness was made stronger, and the RTL was left as it is. HREADY and
HRESP of the bus follow the slave's own outputs while it owns the data phase
and are free otherwise, and the master holds only a non-IDLE address phase
in a wait, as AHB-Lite asks. A data phase left from power-up counts as the
slave's own until its first ``ahb_readyout`` high, because the specification
promises nothing of that state before the fifth cycle of reset, which the
fifth-cycle rule still checks. Effects are checked on the shadow registers and
on the ``commit_go`` and ``snap_go`` outputs from the harness's own record of
each transfer, every reset edge must leave the reset values, the ERROR
response must always take two cycles, and every OKAY read of ``ID``,
``CTRL``, ``PARAM``, ``DFE`` and the FFE taps must return the register's value.
Seven covers were added, among them an address phase offered while another
slave holds HREADY low and a ``CTRL`` write completing after a release wait.
The two survivors are kept as cases with their traces.

M3 is the stronger proof on commit 5b91dea (``runs/excerpts/M3-proof.txt``):

==============================  ====================================================
part                            result
==============================  ====================================================
k-induction, smtbmc and z3      pass, induction back to step 2 of 8, 5 s
abc pdr                         PASS, 13 s
covers                          22 of 22 reached, 3 s
wait cut to two cycles          ``reference_wait`` fails at step 5
OKAY answered for ERROR         ``reference_error1`` fails at step 3
write from the live address     ``effect_ctrl`` fails at step 5
capture without HREADY          ``request_snapshot`` fails at step 3
both targets                    34 s
==============================  ====================================================

Nine further faults, the three that M2 caught among them, failed M3 as well
(a shadow reset one edge late, a DFE write of the wrong bits, a write on an
ERROR, a wrong committed reset value and a capture that ignores HREADY during
reset among them). The proof still leaves unchecked the read data of
``STATUS``, the correlation words and ``LOOP``, the committed set taking the
shadows on a commit, and the read data of a read cut by a new fall of
``hresetn``. Each roughly doubled the pdr time when written.

A stopped record run (U21)
--------------------------

U21 was a whole run of the delivered lp top with ``--record``, started on the
working tree of 1.7's records commit while the comments of the constraints
were being cut. Its ``exceptions`` check read ``constraints/rxdsp.sdc`` in
the middle of that edit and failed (4 of 11 exceptions without a reason, 7
of 18 matching no path), so U21 was stopped before its verdict. The same
checks (``exceptions``, ``sdc``, ``constrained``) on the committed files of
894b8bc passed at both lp levels: 3 of 3, 21 of 21 and 19 of 19 items at the
top, 3, 20 and 19 at the tile.

Release runs (R27 to R30)
-------------------------

R27 and R28 are ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6
THREADS=6`` (R28 with ``GRADE=1125``) on clean clones of commit 894b8bc, with
empty HOME and build folders, side by side with three coverage draws beside
them. Each rebuilt its grade's release from synthesis, with the flow's
scripts as this release leaves them, and the delivery matched ``views/`` and
``views_1125/MANIFEST`` byte for byte. The ECO levels then passed ``signoff
run --release`` (29 checks at the tile, 31 at the top), and their deliveries
matched ``views_eco1/`` and ``views_1125_eco1/MANIFEST``. Every project step
passed and the new verdict ended in PASS (``runs/excerpts/R27-signoff-eco.txt``,
``R28-signoff-eco-1125.txt``):

=========================  ==========================  ==========================
figure                     R27 (1.0625 GHz)            R28 (1.125 GHz)
=========================  ==========================  ==========================
1.2 / 1.3 delivery         equal to ``views``          equal to ``views_1125``
1.5 delivery               equal to ``views_eco1``     equal to ``views_1125_eco1``
ECO levels                 SIGNOFF PASS, 29 and 31     SIGNOFF PASS, 29 and 31
flat setup SS, hold FF     +16.9, +5.1 ps              +6.4, +3.1 ps
DFE loop, every tile       +411.6 ps                   +311.1 ps
tile budget, least         +25.78 / -2.92 ps           +33.46 / -2.36 ps
scan shift                 4 and 36 chains             4 and 36 chains
verdict                    PASS, exit 0                PASS, exit 0
time                       4,663 s                     4,691 s
=========================  ==========================  ==========================

Coverage (D4)
-------------

The six draws owed ran from the start of the work, three at a time at 3
threads, each with its own output folder (``make drc-draw``): seed 6 of the
``rxdsp_eco1`` and ``rxdsp_1125_eco1`` top streams, seed 7 of
``rxdsp_compact`` and seeds 4, 6 and 7 of the 1.7 top stream. Each checked
292 windows (250 for the compact top) in 2,907 to 3,618 s and passed with no
judged marker. Every delivered top stream now has its 8 draws
(``runs/excerpts/D4-coverage-*.txt``, ``make drc-coverage``):

=====================  ============  ====================  ==================================================
stream                 draws         windows checked       windows left
=====================  ============  ====================  ==================================================
``rxdsp_eco1``         0 to 6, 304   808 of 1,458 (55.4%)  510 over the tiles, 75 among cells, 65 empty
``rxdsp_1125_eco1``    0 to 6, 401   818 of 1,458 (56.1%)  502 over the tiles, 72 among cells, 66 empty
``rxdsp_compact``      0 to 7        676 of 1,250 (54.1%)  402 over the tiles, 84 among cells, 88 empty
``rxdsp_lp``           0 to 7        820 of 1,458 (56.2%)  505 over the tiles, 71 among cells, 62 empty
=====================  ============  ====================  ==================================================

Documents and comments
----------------------

=========================================  ========  =======
file                                       before    after
=========================================  ========  =======
README                                     452       175
release notes                              1,097     676
layout notes                               1,088     884
comment lines in 103 flow, script,         959       612
constraint, ECO and tool files
=========================================  ========  =======

Run narrative that the layout notes held and the run records did not was
appended to the records of T2, U, V, W and X. The comment edits were checked
by comparing each file with its previous version once comments are removed,
with Tcl brace balance, Python's syntax tree and the Makefiles' rule database
for all four designs; R27 to R30 rebuilt every delivery byte for byte with
them.

R29 and R30 are the same with ``GRADE=compact`` and ``GRADE=lp``, side by
side once R27 and R28 had ended. Both rebuilt their levels and deliveries to
``views_compact/`` and ``views_lp/MANIFEST`` byte for byte, both levels of
each passed ``signoff run --release``, and every project step passed, the lp
top's drop-in comparison among them (``runs/excerpts/R29-signoff-compact.txt``,
``R30-signoff-lp.txt``):

=========================  ==========================  ==========================
figure                     R29 (compact)               R30 (low-power)
=========================  ==========================  ==========================
delivery                   equal to ``views_compact``  equal to ``views_lp``
levels                     SIGNOFF PASS, 28 and 30     SIGNOFF PASS, 28 and 30
top setup SS, hold FF      +16.0, +5.0 ps              +4.3, +5.0 ps
flat setup SS, hold FF     +16.4, +5.1 ps              +3.6, +5.0 ps
DFE loop, every tile       +439.2 ps                   +410.7 ps
tile budget, least         +21.61 / -0.96 ps           +32.31 / +5.72 ps
``clk`` against 1.5        --                          -1.85 / +2.05 ps (SS / FF)
``hclk`` against 1.5       --                          +0.00 / -0.40 ps
verdict                    PASS, exit 0                PASS, exit 0
time                       3,196 s                     3,760 s
=========================  ==========================  ==========================

``lock`` is not applicable in the clones, which have no locked set beside
them; U22 and Q1 ran it with the locked set and passed.

The record (U22)
----------------

U22 is a whole run of the delivered lp top with ``--record`` and 4 cores, on
the files of commit 894b8bc beside the locked set: SIGNOFF PASS with 30
checks (``record`` not applicable while it writes), 3,060 s
(``runs/excerpts/U22-rxdsp_lp-record.txt``). ``runs/signoff.csv`` now holds
the 1.7 layout's figures for ``rxdsp_lp`` in place of U19's:

==============================  ==========  ==========
figure                          U19         U22
==============================  ==========  ==========
setup slack                     4.839 ps    4.276 ps
hold slack                      5.012 ps    4.974 ps
receiver standard-cell power    97.2951 mW  97.2132 mW
receiver placed cells           217,788     217,810
power                           177.311 mW  177.229 mW
cell area                       3,153.23    3,157.84 um2
==============================  ==========  ==========

CI
--

``.ci/run`` on a clean clone of commit 894b8bc with an empty HOME and
``THREADS=6``, beside R30 and U22: 24 passed, 0 failed, 981 s. It now runs
``make signoff-verdict-case`` (42 s) and the proof with its cases (14 s,
the proof of M1).
On a clean clone of commit 5b91dea, with the stronger proof and the machine
otherwise idle: 24 passed, 0 failed, 842 s, the proof and its cases 31 s.
