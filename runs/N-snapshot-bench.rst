Snapshot latency bench
======================

A one-line fault of the snapshot collection passed every run of the main
bench: ``rtl/top_corr_sum.sv`` line 53 with ``if (capture)`` inverted, so
that the collection counts the cycles between its captures instead of the
captures. We worked it through and ran the collection alone in Verilator
(start to ``done``: 50 cycles on the RTL, 434 with the fault). The done
strobe only matches when the 4-bit count reads ``N_TAPS`` at a capture,
which first happens after the 7-bit walk counter has wrapped three times.
The tiles hold what they took at ``corr_snap`` and every later walk reads
them again, so the snapshot's values stay right and only its end is late.

The main bench waits up to 400 polls of ``STATUS`` for a snapshot, so all 11
runs pass on the fault in the simulator. Its ``crossings`` run prints the
snapshot's time from request to done, which shows the delay:

==========================  ==================  ====================
bench, fault applied        main bench          snapshot bench
==========================  ==================  ====================
RTL as it is                11 of 11 pass;      3 of 3 pass; done
                            done 89 ``clk``     19 ``hclk`` edges
                            cycles after the    after the request
                            request             (18 at 888 ps)
capture condition inverted  11 of 11 pass;      3 of 3 fail at the
                            done 476 ``clk``    first snapshot
                            cycles after the
                            request
==========================  ==================  ====================

Fix
---

No RTL changes. ``tests/rxdsp_snapshot_tb.sv`` drives ``rxdsp`` at its
ports and holds each snapshot to the 22 ``hclk`` cycles of the
specification (section Snapshots): after each of 32 requests per run it reads
``STATUS`` back to back, and the read taken at the 24th edge after the write
must show ``SNAP_VALID`` with ``SNAP_BUSY`` clear (the slave loads a read's
data at the edge that takes its address phase, so one edge goes to the read).
The runs draw the phase of ``hclk`` against ``clk`` from the seed and space
the requests at random, with the input idle in a third of them and beats in
the rest, and a second request in flight in 8. Every snapshot is done 19
edges after its request at 941 ps and 18 at 888 ps, at every phase tried,
so the margin is 3 and 4 edges. On the fault each seed fails:

::

    bench-snapshot-cases: snapshot_count_inverted fails seed 1: BENCH FAIL snapshot 0,
      STATUS read at E+23: 00000022, snapshot not done within 22 hclk cycles of the
      SNAPSHOT write (seed 1, 244.465 ns, hclk edge 61)

``make bench-snapshot-cases`` runs the bench on the RTL and then on each
fault under ``tests/cases/snapshot_*.patch`` (a copy of ``rtl/`` and
``models/``), and fails unless the first passes and every fault ends in
``BENCH FAIL``. It takes 2.5 s at both periods and is a step of CI. The
bench passes in Verilator too, with the flags of the sign-off's build.

Sign-off
--------

Every top's configuration names the bench as an extra bench, which the
sign-off counts in coverage and mutants but not in a release run, nor in
``bench`` or ``gatesim``. N1 to N4 are ``signoff run signoff/LEVEL.toml
--only lock,design,bench,coverage,mutants`` for ``rxdsp``, ``rxdsp_1125``,
``rxdsp_compact`` and ``rxdsp_lp``, two side by side (``-j 8`` and ``-j 6``,
then ``-j 7`` each), on the working tree with the files of commit fdce150.
All end in PARTIAL with the five checks passed
(``excerpts/N1-N4-function.txt``):

===  =============  ============  ==========  ===============  =====
run  level          lines         branches    mutants          time
===  =============  ============  ==========  ===============  =====
N1   rxdsp          1086 of 1086  346 of 347  30/30 and 20/20  316 s
N2   rxdsp_1125     1086 of 1086  346 of 347  30/30 and 20/20  372 s
N3   rxdsp_compact  1086 of 1086  346 of 347  30/30 and 20/20  337 s
N4   rxdsp_lp       1086 of 1086  346 of 347  30/30 and 20/20  337 s
===  =============  ============  ==========  ===============  =====

The figures equal those of the main bench alone, which the sign-off also
prints. The drawn mutants hold no change of line 53, so the sign-off's draw
does not show the fault either way; ``make bench-snapshot-cases`` does.

CI
--

``.ci/run`` on a clean clone of commit 3dd6510 with an empty HOME and
``THREADS=8``, alone on the machine: 24 passed, 0 failed, 777 s. The new
step ``snapshot_bench`` took 3 s, and ``top_sources`` (with the extra bench
in coverage and mutants) 242 s.

What was not run
----------------

No layout, whole sign-off or delivery was run again: no RTL, constraint or
layout file changed, and ``gatesim`` runs the main bench alone. The commit
bounds of the specification (``COMMIT_BUSY`` within 10 ``hclk`` cycles, a
pending transfer within 10 more, the reload within 5) are still held by no
run (design review, row K2).
