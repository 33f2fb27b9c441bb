T1 to T3: whole sign-off of the tile
====================================

T1 was the tile's first whole sign-off, on the routed tile of commit 70c94ef's
flow (then uncommitted). Every layout, timing and deck check passed, and five
failed:

* ``bench``, ``coverage`` and ``gatesim`` failed on the run
  ``test=registers``, whose last block drove AHB transfers while ``hresetn``
  was low and expected the slave to ignore them. The specification had just
  been changed so that the slave captures such an address phase and holds it
  until its internal reset ends, because it cannot tell those cycles from the
  release cycles without reading the raw reset. The bench was brought in line
  (commit de7f658).
* ``mutants`` could not build the bench, which was being edited at the time.
* ``rtl`` failed on 9 register bits of ``u_ffe.y``. Sign-off drops
  ``u_ffe.cs_s_q[3][16]`` from the RTL as a constant, while synthesis keeps
  it, so the partner of ``u_ffe.y[27:35]`` was missing. The equivalence
  checker proves the final netlist equal to the RTL, and the register set is
  listed under ``[[retimed]]``, so that ``rtl`` rests on random runs for the
  71 points behind it.

T2 reran the whole sign-off on the same layout (commit 2e137e1), and T3 again
after the AHB slave fix of commit 6f1368a (commit ad61cc7),
with the tile-level bench added as an extra bench. It passed.

::

    SIGNOFF PASS rxdsp_tile: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

=======================  ============  ============
figure                   T1            T2
=======================  ============  ============
setup slack, SS          +35.5 ps      +35.5 ps
hold slack, FF           +6.8 ps       +6.8 ps
router violations        0             0
DRC (judged rules)       0             0
IR drop (estimate)       0.46%         0.46%
power (estimate)         21.7 mW       21.7 mW
clock skew               9.7 ps        9.7 ps
verdict                  FAIL          PASS
=======================  ============  ============

Power and IR drop rest on 2 mW for each SRAM, and timing on the paths through
the SRAMs rests on their typical-only Liberty with a 10% derate, so these are
estimates. The full report is in ``runs/excerpts/T2-rxdsp_tile-signoff.txt``.

The 1.0 tile by stage
---------------------

The flow's own timing of release 1.0's tile at each stage (ps, TNS 0
throughout):

==============  =========  =========  ====================================
stage           setup WNS  hold WNS   timed with
==============  =========  =========  ====================================
place           26.5                  SS, ideal clocks, estimated wires
cts             24.0       -20.2      SS, before hold repair
hold            16.5       11.5       SS and FF, estimated wires
global_route    18.6       12.0       SS and FF, global routes
final           22.5       5.1        SS and FF, extracted wires
==============  =========  =========  ====================================

The worst final hold paths ran from ``scan_in`` to the first flop of a chain.
The ECO stage, on wires extracted as sign-off extracts them, read setup at
+25.8 ps and hold at +5.9 ps and found nothing to repair. The routed tile had
1,815 hold cells, 478 of them on SRAM inputs, standing 4.4 um from their pins
on average. Sign-off of that layout (T3, and T4 of the closure record) read:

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
