Woodruff-RXDSP 1.0 release notes
================================

Release 1.0 is the PAM6 receive equalizer and joint pair demapper ``rxdsp``,
with eight hardened ``rxdsp_tile`` tiles, laid out on ASAP7 at 1.0625 GHz. It
is tagged ``v1.0``. The layout, the views and the delivery come from commit
cbea34b; after it, commit d523420 takes the date out of the delivered SPEF
files, and the others change only records, documents and the name of one ECO
report.

Verdict
-------

The release is not signed off. Neither level reaches SIGNOFF PASS, because
one row stands in ``signoff/pending``: the sign-off command's reading of the
RTL misnames one register bit of the tile's FFE (``u_ffe.cs_s_q[3][16]``), so
its ``rtl`` check cannot pair the nine FFE output registers behind it. The bit
is not constant (``make check-ffe-bit``), and the equivalence checker proves
the final tile netlist equal to the RTL (``make equiv-final-tile``), which
stands in for that check. Every other check passes at both levels.

=====  =====  ========================  ==============================================
run    level  kind                      verdict
=====  =====  ========================  ==============================================
T5     tile   whole sign-off            OPEN: 28 passed, ``rtl`` open (the row above)
U9     top    whole sign-off, recorded  OPEN: 29 passed, ``levels`` open (through T5)
R1     tile   ``--release``             FAIL: 28 passed, ``rtl`` (the row above)
R2     top    ``--release``             FAIL: 30 passed, ``levels`` (through T5)
R3     tile   clean ``make signoff``    FAIL: 27 passed, ``rtl`` (the row above)
R4     top    clean ``make signoff``    FAIL: 29 passed, ``levels`` (through R3)
=====  =====  ========================  ==============================================

A ``--release`` run allows nothing open, so the pending row fails R1 and,
through the ``levels`` check, R2. R2's ``record`` check passes: the top's
figures lie within 2% of those that U9 recorded in ``runs/signoff.csv``.
R3 and R4 are ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit d523420 with an empty build folder: they rebuilt both levels and a
delivery equal to ``views/MANIFEST`` byte for byte, and their ``record`` and
``rebuilt`` checks pass. Excerpts of all six are in ``runs/excerpts/``.

Results
-------

==================================  =================================================
figure                              value (run)
==================================  =================================================
setup slack at SS, tile and top     +35.5 ps, +47.0 ps (T5, U9)
hold slack at FF, tile and top      +6.8 ps, +5.8 ps (T5, U9)
DFE loop setup slack, each tile     +368.5 ps at SS (flat timing F3)
throughput                          30.00 symbols per cycle (bench in U9)
worst slew, top                     0.220 ns against 0.32 ns (U9)
static IR drop, tile and top        0.46%, 1.97% (estimates; T5, U9)
power at TT                         21.7 mW a tile, 189.3 mW in all (estimates)
die, tile and top                   120.096 x 100.44 um, 537.84 x 268.92 um
placed cells                        225,694 against the plan's 205,000
==================================  =================================================

Hand-off
--------

``make handoff`` builds ``build/handoff/rxdsp-1.0/`` and checks it against
``views/MANIFEST``, which lists the SHA-256 and size of each delivered file:

==========================  ============  ===================
file                        bytes         SHA-256 (first 16)
==========================  ============  ===================
``gds/rxdsp.gds``           110,468,054   2779e18e28afccb8
``lef/rxdsp.lef``           102,929       b4a0e5519e0bc11b
``lib/rxdsp_FF.lib``        1,690,550     811c223121da4bdd
``lib/rxdsp_SS.lib``        1,661,336     2bea6018f0104186
``lib/rxdsp_TT.lib``        1,708,810     edcb14292d1af360
``netlist/rxdsp.v``         2,672,943     179bcfdac358965d
``netlist/rxdsp_tile.v``    3,175,813     571dc77d910ea6a2
``sdc/rxdsp_func_FF.sdc``   187,767       1c332c267c1528d2
``sdc/rxdsp_func_SS.sdc``   187,510       2a3fda024ae560fd
``sdc/rxdsp_func_TT.sdc``   187,767       4c616e15c7bfe7c8
``sdc/rxdsp_shift_FF.sdc``  187,651       24caae2ecd6c1327
``sdc/rxdsp_shift_SS.sdc``  187,394       6a50b0044f9ac611
``sdc/rxdsp_shift_TT.sdc``  187,651       9981d260c8fc08d8
``spef/rxdsp.spef``         80,853,547    30053ef4b214c3f4
``spef/rxdsp_tile.spef``    40,601,913    ac6db6c366bd2e3b
==========================  ============  ===================

The integration notes describe each file and how to take it.

Known weaknesses
----------------

* The pending ``tool:`` row above.
* The top's hold margin at FF is small (+5.8 ps in U9).
* The tiles' registers and the top's do not see the clock together at both
  corners: 9.4 ps late at SS and 8.7 ps early at FF after the trunk balance.
* 225,694 placed cells against the plan's 205,000 (+10.1%), among them some
  590 input hold buffers in each tile that only the tile's own budget needs.
* The SRAMs are stand-ins with a typical view and 2 mW each, so power, IR
  drop and the paths through them are estimates, and LVS stops at their pins.
* One tile mutant survives at a release, where the tile's own bench does not
  count (a ``seg_start`` term of ``tile_input``, which the top never drives
  that way); the bars are met.
* The late-resolving reset synchronizer case of the AHB slave is not
  simulated.
* The delivered timing model reads ``adc_data`` 11.5 ps better at SS than the
  block's own constraints.

The README lists these with their causes.
