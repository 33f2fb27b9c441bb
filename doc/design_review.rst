Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Each row gives the failing case that was
shown, how serious it is, the fix now in the plan (or why there is none), and
the testbench run or sign-off check that covers it. Bench runs are named by
their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A snapshot is handed over with its data held, and ``rst_n`` falls a
       few nanoseconds later. A synchronous reset of the data registers
       clears them while the fabric's synchronizer still shows the
       acknowledge, so firmware reads zeros or a torn word with OKAY.
     - serious
     - The data registers of every crossing have no reset, so a started
       transfer completes with its own data. A side leaving reset starts
       nothing until it sees its partner's handshake signal low.
     - ``test=crossings``: a compute reset in each cycle of a snapshot
       transfer and of a set transfer.
   * - R2
     - A commit or status read waits on the compute domain with
       ``ahb_readyout`` low when ``rst_n`` falls. The bus stalls for the whole
       reset, or for good if ``clk`` stops.
     - serious
     - The slave never waits on the compute domain. Commits and snapshots
       are posted and complete in a status bit, and reads return fabric-side
       registers. A request during a compute reset gets ERROR. The compute
       reset lasts at least three ``hclk`` periods.
     - ``test=crossings`` (requests during a long compute reset get ERROR),
       ``test=resets``, ``test=registers``.
   * - R3
     - Scan flops have no reset pin. After a scan flush of zeros the one-hot
       level register of the DFE loop holds no level, the AND-OR selections
       give zero, and every tile decodes garbage.
     - serious
     - The loop holds the two selections and one term that loads the warm-up
       level at reset and at segment start.
     - The four-state reset simulation, ``test=scan`` (reset straight after
       a scan shift), and the bench on the netlists from random and all-ones
       starts (sign-off gatesim).
   * - R4
     - Firmware commits a set and ``rst_n`` pulses alone. The compute copy
       resets and AHB still reads back the committed set. Whether it is
       sent again depends on the cycle of the pulse.
     - serious
     - The compute copy is loaded only by a completed handshake and is
       reloaded from the committed set after a compute reset. The feeder
       ignores ``adc_valid`` until the load completes. A fabric reset alone
       keeps the applied set.
     - ``test=resets``: a compute reset alone in mid-traffic brings back the
       committed set, not the shadows, and a fabric reset alone keeps it.
   * - R5
     - The top's registers are balanced against the tiles' insertion delay
       (about 390 ps at SS), which seemed to leave no room for the 612 ps ADC
       budget and too little for ``fec_data``.
     - not a fault
     - Port budgets count from the mean clock arrival at the level's
       registers, so the insertion delay cancels. The cost is OCV on the
       clock path that is not shared and the rule that port registers lie
       within 5% of the period of the mean. The integration notes publish
       the mean arrival.
     - Sign-off at the top: ``sdc``, ``slack`` and ``clocks`` at every corner.
   * - R6
     - A coefficient change lands between segments n-8 and n. If the set is
       latched once at a segment's first cycle, the new DFE tap reaches pair
       254 of segment n-8 in the speculation stage, and its hard bits differ
       from the model's.
     - minor
     - The segment's set travels down the pipeline with it, and each stage
       switches when the segment's first pair reaches it.
     - ``test=commits``: commits at 40 offsets around segment boundaries.
   * - R7
     - The SRAM Liberty asks for 50 ps of hold at every corner. A port flop
       25 um away arrives at about 45 ps at FF, against 58 ps needed, on 264
       inputs a macro.
     - minor
     - Hold-delay cells of the kit (HB*) on every SRAM input, with room
       beside the pin edge, counted in the tile's area before the outline
       freezes.
     - Sign-off hold at FF on the tile.

The review found no fault of ordinary operation in the rates, buffers, word
alignment, read-back order or loop latencies, and none of size, pins, routing
tracks, the DFE loop's delay or IR drop against the budgets.

Second review
-------------

A second reading of the plan found six more cases. They are settled in the
specification and the reference model as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The fabric raises a commit request and ``rst_n`` falls before the
       acknowledge rises. The fabric waits for an acknowledge that never
       came, the compute side waits for the request to fall, and the reload
       after reset never runs, so the feeder ignores ``adc_valid`` for good.
     - serious
     - When the fabric sees the compute domain in reset it drops every
       request, returns to idle and marks a snapshot in flight as aborted.
       The reload starts after release.
     - ``test=crossings``: set transfers cut by a compute reset.
   * - C2
     - A fabric reset during the reload after a compute reset loses it.
       Nothing triggers another, and the feeder discards every beat until
       firmware commits. The same happens when ``rst_n`` pulses wholly
       inside a fabric reset.
     - serious
     - The compute domain drives a "set loaded" level. The fabric starts a
       reload whenever it sees that level low with the link idle.
     - ``test=crossings``: fabric resets around the reload after a compute
       reset.
   * - C3
     - Symbol 0 of a segment needs samples from before word 0. A streaming
       tile would use the previous segment's samples and a per-segment model
       zeros, so rare cases decode differently.
     - serious
     - Samples before word 0 are zero in every segment, in the RTL and in
       the model.
     - Every bench run that compares output words (``test=workload``).
   * - C4
     - An asynchronously asserted reset reaches the D pins of synchronously
       reset registers untimed, so ``fec_valid`` or the ``adc_phase`` bits
       can go metastable or change apart in mid-traffic.
     - serious
     - Both reset synchronizers synchronize assertion as well as release.
       Their delay is counted in each reset's minimum length.
     - ``test=resets`` (outputs change only on clock edges, checked at every
       edge); sign-off ``crossings`` and ``constrained``.
   * - C5
     - A master released by the same ``hresetn`` writes in the first cycle
       while the slave's synchronizer still holds it in reset. The write
       gets a zero-wait OKAY and is lost.
     - serious
     - The slave captures address phases during the release delay and holds
       ``ahb_readyout`` low until the internal reset ends, then completes the
       transfer.
     - ``test=registers``: transfers during and right after a fabric reset.
   * - C6
     - Firmware commits set A and then set B while A's transfer is still
       running. Whether B is dropped, queued or refused was not defined.
     - minor
     - One pending flag. A commit during a transfer sets it, and another
       transfer of the latest committed set follows. Status shows the commit
       done only when nothing is active or pending.
     - ``test=crossings``: commits while a transfer is active, the last set
       wins.

Review of the hold-buffer and area change (release 1.2)
-------------------------------------------------------

The plan of release 1.2's change (SRAM clocks, the tile's input budgets, the
tile's scan order, the top's hold repair) was reviewed for budget faults
across the tile and top boundary.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A tile input budget taken from the mean tile-to-top clock gap alone.
       A top register 15 ps ahead of the top's mean, with 30 ps of
       clock-to-output and wire, gives 13 ps; with 5% OCV at FF it arrives
       8.7 ps after the tile's mean, and tile views without the derate on
       the insertion hide the 4.3 ps miss from the top.
     - serious
     - The budget is the least difference, over every tile input pin of all
       eight tiles, both corners and both modes, between the flat design's
       hold slack and the tile's own, with every derate and each launching
       register's own clock arrival, less 10 ps. The tile's views are
       measured against the tile's own derated timing and corrected.
     - ``make tile-budget`` on the final layouts (budgets in use at most the
       guarantee); flat timing of both modes at SS and FF; the view check.
   * - H2
     - Delay cells at the SRAM inputs costed at one per input, where
       release 1.1 needed 824 in a tile.
     - minor
     - Both ways were built and counted: the SRAMs hung two buffers up the
       tree, ahead of their launching registers, need 38 delay cells in a
       tile, against 824 on the leaf.
     - The tile's hold buffers by class (``make layout-reports``).
   * - H3
     - An SRAM clock offset stated at SS, which is about half at FF while the
       model's 50 ps hold is not.
     - minor
     - The offset is stated as measured at FF, where hold binds, and its SS
       value, about twice, is charged to the write paths' setup.
     - The tile's hold at FF and setup at SS on the SRAM paths (sign-off
       ``slack``, the SRAM path report).

Review of the 1.125 GHz grade (release 1.3)
-------------------------------------------

The plan of the 1.125 GHz grade and its two limits files were reviewed against
the requirements and release 1.2's measured figures, for budget faults and for
ways in which the two grades could share or overwrite each other's results.
888 ps is 1.125 GHz rounded to the stricter side, the ADC budget of 578 ps
(577.2 rounded up) leaves 310 ps inside, and the host budget of 400 ps is
399.6 rounded up.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The testbench takes its period from the design description, whose
       clock is 0.941 ns. Sign-off wants the power workload within 1% of the
       constraints' period, 6.0% away at 888 ps, so power fails at both
       levels, or rests on activity at the old clock.
     - serious
     - Each level of the grade has its own design description with ``clk``
       at 0.888 ns (``designs/rxdsp_1125.json``,
       ``designs/rxdsp_tile_1125.json``, written by
       ``scripts/grade_designs.py``, which CI compares), so the testbench and
       the workload run at the grade's period.
     - ``bench``, ``power`` and ``ir`` in the grade's whole sign-off runs,
       T10 (tile) and U13 (top).
   * - G2
     - The top counts each tile at 21.7 mW. At 888 ps a tile draws about
       22.8 mW and the top about 198 mW, so the drop is about 2.07% against
       the 2% limit, while the copied figure gives 1.98%.
     - serious
     - The grade's top counts each tile with the grade's own tile sign-off
       power (22.14 mW, run T10), and its bumps are derived again for that
       current.
     - ``ir`` of the grade's top sign-off (U13), with the tile figure stated
       in the configuration and the record.
   * - G3
     - The delivery has one release number for its folder and banner. Raised
       to 1.3, the 1.0625 GHz files change bytes and no longer match
       ``views/MANIFEST``; kept at 1.2, the new grade overwrites them under the
       old label. Both grades deliver cells named ``rxdsp`` and
       ``rxdsp_tile``.
     - serious
     - Each grade has its own delivery folder, banner, manifest and committed
       views (``views/`` and ``views_1125/``), and the 1.0625 GHz delivery
       keeps release 1.2's bytes. The integration notes say which views
       belong to which grade and that a chip takes one grade.
     - ``rebuilt`` at both grades' tops (U13, R9, R10), and the 1.0625 GHz
       grade's clean release run reproducing ``views/MANIFEST``.
   * - G4
     - The specification gives ``rst_n`` 16 ns as 17 ``clk`` periods. At
       888 ps 17 periods are 15.1 ns, under four ``hclk`` periods.
     - minor
     - ``rst_n`` stays 16 ns, which is 19 ``clk`` periods at 888 ps. The
       specification gives the length for each grade.
     - The testbench's ``resets`` run in the grade's sign-off (T10, U13).
   * - G5
     - The plan's list of shortfalls left out flat timing (+22.5 ps at 941 ps,
       about 30.5 ps short at 888 ps) and put the top's drop at 2.05% by
       leaving out the top's own logic.
     - minor
     - Both figures are in the plan, and the paths between the top and the
       tiles were closed on the grade's layouts.
     - Flat timing at SS and FF in both modes on the grade's final layouts (F10).
   * - G6
     - The tile input budget rule was stated two ways (less the 8 ps hold
       uncertainty, and less 10 ps), which give 17.8 and 15.8 ps on 1.2's
       layouts while 20 ps is in use.
     - minor
     - One rule: the flat hold slack less the tile's own, per pin, is what
       the top guarantees, and the budget in use may not exceed its least over
       every tile, corner and mode. ``make tile-budget`` reports the margin
       and is a step of ``make signoff`` for each grade.
     - ``make tile-budget`` on each grade's final layouts, in ``make signoff``
       (R9, R10).

Review of the compact derivative (release 1.4)
----------------------------------------------

The plan of the compact derivative was read against the requirements, the
platform's LEF and release 1.2's measured figures: the outline arithmetic, the
SRAM fit and pin faces, pins against edge length and tracks, routing density,
IR drop at each level, timing across the tile boundary and at the ports, and
the locked ceilings. The outlines, rows, sites, the 0.432 um step, the
channels, the SRAM fit (pin faces 39.77 um apart, 5.04 um of overlap in
height), the pin spacing (about 0.22 um a pin on the south edge, 0.30 um on
the north), the ceilings and the boundary timing were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The plan kept every limit of the 1.0625 GHz design while sizing the
       tile at 65% of its standard-cell rows. Counted as 1.2 counts
       utilization (cells, taps and macros over the core), the derivative
       starts at 73.6%, and a floorplan check held to 60% fails. At 60% by
       that count the core is 11,547 um2 again, so the rule and the
       10,000 um2 ceiling cannot both hold.
     - serious
     - The derivative's rule is 65% of the standard-cell rows (about 74% by
       1.2's count), and the released designs keep 60%. The floorplan check
       holds the derivative to its own rule (``row_utilization`` in
       ``flow/tile/grade_compact.tcl``) and reports both readings for every
       tile.
     - ``make check-tile`` on the derivative's floorplan, in CI
       (``flow_compact``) and in ``make signoff GRADE=compact``;
       ``make check-cases GRADE=compact`` sees it fail on the released outline
       (0.473 of the rows).
   * - C2
     - The plan gave about 1.6% of room under each ceiling. The top's is 1.2%
       (126,000 against 124,481 um2).
     - minor
     - The plan gives 1.7% and 1.2%, and names the largest legal tile under
       its ceiling (253 steps by 330 rows, 9,974 um2), whose top (125,561 um2)
       is still under the top's ceiling.
     - ``goals`` in the derivative's sign-off at both levels (T13, U14).
   * - C3
     - The plan said cells grew 1.5% from floorplan to sign-off in 1.2. They
       grew 2.5% (3,911.4 against 3,815.8 um2).
     - minor
     - Corrected. On the rows as rounded the tile still ends at about 66%.
     - Standard-cell density of the rows at sign-off, from the derivative's
       tile run (T13).
   * - C4
     - The plan scaled IR drop by die area. The tile's logic sits in 1.37
       times denser rows, so its drop is about 0.63%, not 0.56%. The top's
       bumps stand over the tiles, which shrink by 1.226, so the 1.125 GHz
       pattern gives about 1.89%, only 0.11% inside the 2% limit.
     - minor
     - The top's grid and bumps are derived again for this die and current
       with margin, within the same layers (layout notes, The compact
       derivative), and the top counts each tile at the derivative tile's
       own sign-off power.
     - ``ir`` in the derivative's sign-off at both levels (T13, U14), with
       the tile power used stated in the configuration and the record; the
       grid study I1.
   * - C5
     - The plan said the clock trunk is 39 um narrower, which is the die's
       width. The outermost tile clock pins are 360.29 um apart against
       395.28 um.
     - minor
     - Corrected.
     - The tile-to-top clock gap at SS and FF on the derivative's top
       (``make layout-reports GRADE=compact``, run U14).

Review of the SRAM pin ECO (release 1.5)
----------------------------------------

The plan of release 1.5 was read against the requirements' description of an
ECO, the sign-off command's ``frozen``, ``drc`` and ``levels`` checks, the
delivery scripts and the times of the earlier runs. The metal-only scope, the
four level names and their limits were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A stream-only ECO leaves the database as released. ``[frozen]`` with
       the released database as both start and final layout refuses to run,
       and on two copies of one design it never reads the stream, the only
       thing that changes.
     - serious
     - ``[frozen]`` compares the released database with the ECO's DEF, held
       in another file. The released database is read from its DEF in the
       schema that sign-off's OpenROAD reads, since it reads no database of
       the router's schema, and a DEF equal to the final one is refused. A
       script of our own compares each ECO stream with the released stream
       shape by shape and passes only where every difference is M4 of
       ``fakeram7_64x256`` at a pin.
     - ``frozen`` in T15, T16, U16 and U17. ``make compare-streams`` in
       ``make signoff`` of each grade, and ``make compare-streams-case``,
       which fails on one more M4 shape.
   * - E2
     - The text views name their release in their first line, so 12 of the
       15 delivered files differ from 1.2's and a byte comparison fails.
     - serious
     - A check compares each delivered file with the release's with the
       first line of each text view left out, and passes only where the GDS
       alone differs.
     - ``make handoff-eco`` in ``make signoff`` of each grade, and
       ``make compare-delivery-case``, which fails on a Liberty file changed
       in its second line.
   * - E3
     - ``drc`` draws its windows from the design's name, the seed and the
       wires in each window, so at the same seed the ECO levels draw exactly
       the windows that passed in T8, U12, T10 and U13 with the stubs in. A
       plain PASS shows nothing about the stubs, and the draw reaches the
       windows over the SRAMs late.
     - serious
     - The fix is shown on a stub window at each ECO tile and top, with a
       seed whose draw holds it: the released stream breaks M4.W.5 there and
       the ECO stream does not. Coverage is set by count and taken from the
       windows that each draw wrote, with what stays unchecked recorded.
     - ``make stub-windows`` (runs W1 to W4), and the coverage draws of run
       D1 (``make drc-draws``, ``make drc-coverage``).
   * - E4
     - A seeded draw on a configuration's default folder empties it, so the
       ECO top's ``levels`` check would read a partial tile run, and four
       draws on one folder stop with an error.
     - serious
     - Every draw has its own folder under ``build/drc-draws``, and the ECO
       top reads the ECO tile's whole run by its report.
     - ``levels`` in U16 and U17 and in the release runs.
   * - E5
     - If a draw finds a rule that only a route change can fix, the
       stream-only goals fail, the tile's SPEF and Liberty change, and the
       ECO top, still on the released tile views, passes on stale timing.
     - serious
     - The plan separates a stream-only ECO from a route fix. No draw found
       such a rule, so the ECO stays stream-only, with its goals at 0.
     - ``frozen`` figures and ``goals`` in T15, T16, U16 and U17.
   * - E6
     - A new configuration needs its row in ``runs/signoff.csv`` from an
       ordinary run before a ``--release`` run passes ``record``.
     - minor
     - The rows were recorded by the first whole runs.
     - ``record`` in the release runs.
   * - E7
     - Four draws at once do not divide the time by four if each takes
       every core.
     - minor
     - Draws run at 3 threads each, at most four at once, and each draw's
       time and thread count is recorded.
     - The coverage table of run D1.
   * - E8
     - Every delivery holds a GDS cell named ``fakeram7_64x256``. A chip that
       draws the SRAM from the same LEF elsewhere, or merges first-wins, can
       keep the 36 nm pins.
     - minor
     - The integration notes tell integration to keep the block's copy of
       that cell.
     - The integration notes, section Release 1.5 and the SRAM pins.

Review of the low-power layout (release 1.6)
--------------------------------------------

The plan of release 1.6 was read against the requirements and the sign-off
command's help on ``power``, ``levels``, timing and closing. The power figures
at both levels, the boundary slack, the clock arrival at the top's ports, a
pending goal in a release run, clock tracking over corners and the cost of
the DRC draws were worked through.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A cell beside a tile pin shows the tile's whole boundary slack in the
       tile's own run (+38.7 ps in T8), while the path through that pin has
       less in flat timing. A Vt swap or downsize that leaves the tile at
       +5 ps can slow that path by 33 ps and break flat setup, seen only
       after both levels are routed.
     - serious
     - ``make tile-budget`` compares the tile's maximum input and output
       budgets at SS with flat timing too, lists every pin where the top
       takes more than the budget and fails on a negative flat slack. It
       lists 241 pins on 1.2's layouts (up to 172 ps over, on ``coef_ffe``),
       so the tile's Vt and size recovery leaves every cell on a path through
       the tile's pins as it is. Flat timing ran after each tile lever that
       went to a routed top.
     - ``make tile-budget`` on the lp layouts and ``make tile-budget-case``
       (a pin at -1 ps of flat slack fails); flat timing (F12 to F14) and in
       the release run.
   * - P2
     - The port budgets count from the mean clock arrival at the top's port
       registers, which the integration notes publish. A new tile tree moves
       it, and the LEF comparison alone still passes.
     - serious
     - ``scripts/compare_dropin.py`` compares 1.6's abstract with 1.5's
       (outline, pins, shapes and layers) and the delivered constraints'
       clock arrivals at SS and FF with the published ones, within 5 ps.
       Release 1.6 keeps the abstract but misses the arrivals (by up to
       19.2 ps in L14, 7.9 ps in L13, 8.1 ps in L8), so it is not called a
       drop-in and the integration notes publish its arrivals.
     - ``make compare-dropin`` and ``make compare-dropin-case`` (a pin moved
       0.1 um, a ``clk`` arrival 6 ps late) in ``make signoff GRADE=lp``.
   * - P3
     - A power goal kept pending leaves the tile's run OPEN, the top's
       ``levels`` check then fails, and no ``--release`` run can pass, so no
       delivery would be built.
     - serious
     - With a pending goal the delivery is built by the same target without
       ``--release``, from the best routed databases, and the README and the
       integration notes say which goal is open.
     - The release run R17, recorded.
   * - P4
     - Trunk and register tree "of the same mix of cells and wire" do not
       track: wire delay stays while cell delay halves from SS to FF.
     - serious
     - Built of the lp tile's own cells, the register tree tracked the tiles'
       registers within 2.1 ps at FF (18.2 ps in 1.2's tree stage), but moved
       the port registers' mean arrival 8.1 ps late at FF, past the drop-in's
       5 ps (run L8). The release keeps 1.2's register tree and cells, the lp
       tile keeps LVT leaves, and the arrival difference is measured at SS and
       FF.
     - The clock group reports (``make layout-reports GRADE=lp``) before and
       after, in the release record.
   * - P5
     - A tile that takes a higher minimum input budget drops its input hold
       buffers from its own figure while the top adds them at the tile pins,
       so the tile's 10% improves and the receiver's does not.
     - minor
     - The tile's minimum budgets stay 20 ps and -11 ps, checked against the
       guarantee on the lp layouts. The class script counts hold buffers at
       the tile and at the top's side of the tile pins, and the receiver's
       figure decides.
     - ``make power-classes`` in ``make signoff GRADE=lp``; the hold counts
       before and after in the release record.
   * - P6
     - 23 top draws at about 50 minutes and 20 tile draws take about 75
       core-hours at 3 threads, most of a session's machine.
     - minor
     - The lp draws run first, on cores that the layouts and sign-off runs
       leave, and what is not drawn is listed with its count.
     - The coverage table of run D2.

Review of release 1.7, the low-power layout as a drop-in for release 1.5
------------------------------------------------------------------------

The plan of release 1.7 was read against the requirements and the sign-off
command's help on timing, levels, closing and block. The cell and wire split
of the arrival differences at two ratios of FF to SS cell delay, the skew
limits of both clocks in both modes, the power and cell goals and the cost of
the coverage draws on a 15-core machine were worked through. No failing case
was found in scan shift or at the ports' hold.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - Made in the register tree alone, the ``clk`` shift moves the port
       registers +19.25 ps at SS and +3.3 ps at FF while the kept lp tile
       stays put: every full-cycle top-to-tile path pays it in setup at SS
       and the tile-to-top paths in hold at FF. Taking wire from the register
       tree with cells at the root instead moves every tile input 16 ps in
       hold at FF.
     - serious
     - The tree stage splits the root: a register head and a trunk head side
       by side, so that the root's long net to the trunk leaves the
       registers' path, and a root chain ahead of the split for what both
       sides share. The trunk head is picked to keep the tiles' registers
       where the tree builder put them against the top's, at both corners
       (``flow/top/aim.tcl``). Aimed at a gap of 0 at SS instead, as the
       released balance does, the tiles' registers came out 0.4 ps after the
       top's at SS and 3.4 ps at FF, 17.8 and 10.3 ps later than in 1.6 (run
       A4); kept, -18.8 and -3.9 ps (1.6: -17.4 and -6.9 ps, run A5). The
       relationship is checked before routing by ``make preroute-check`` (flat
       timing and the tile budgets on the tree stage's netlist and estimated
       wires) and after by flat timing and ``make tile-budget``.
     - ``make preroute-check`` and flat timing with ``make tile-budget`` on
       the 1.7 layouts (E1, F15), the top-to-tile difference before and after
       in the release record.
   * - K2
     - The trees are built on estimated wires while the comparison reads the
       routed, extracted arrival, and routing, the repair after it and the
       ECO's reroutes move the clock wires; an aim on the estimate alone lands
       off by the estimate's error.
     - serious
     - The tree stage aims with the clock's own layers, as the trunks are
       priced; a trim stage on the last routed database reads the arrival on
       the extracted wires at SS and FF and corrects it at each clock's root
       by Vt on the same footprint, with no new routing
       (``flow/top/trim.tcl``). A Vt swap at the register head moves FF by
       0.31 of SS (measured in the tree stage), so the trim takes out an
       error of that shape and leaves about ``|e_FF - 0.31 e_SS| / 1.31`` of the
       rest; the tree stage therefore weighs that part most. Aimed at the
       larger error alone, the trim could bring ``clk`` to 4.3 ps at best
       (run A3); with the residual aimed at, routing left 1.9 and 2.0 ps
       (A5).
     - The arrival after the tree stage, after routing and after the trim at
       SS and FF in the release record (``make clock-paths``); ``make
       compare-arrival`` on the delivery.
   * - K3
     - With one key, listing ``compare-dropin`` also hides a later moved
       pin, and the sign-off command does not judge the project's own rows,
       so both levels would pass ``--release`` and the target could exit 0
       while a project check fails.
     - serious
     - Two keys: ``compare-abstract`` may never be listed and stops ``make
       signoff``; ``compare-arrival`` may be listed with its figures. ``make
       signoff`` judges every project step against ``signoff/pending``
       (``scripts/project_verdict.py``): it ends OPEN while a listed step
       fails, exits non-zero with ``--release``, and fails on an unlisted
       failure, a listed ``compare-abstract`` or a row under a step that
       passes.
     - ``make compare-dropin-case`` (a pin moved 0.1 um, a ``clk`` arrival
       6 ps late), a step of ``make signoff GRADE=lp``, and the release run
       R26. The verdict's case of 1.7 ran the script alone on made-up files
       with rows keyed ``rxdsp_lp:compare-arrival``. The sign-off command
       stops on such a key, and on a ``signoff/pending`` beside the project's
       ``tb/pending``, so the first listed miss would have stopped both
       levels' sign-off. Since release 1.8 the case is ``make
       signoff-verdict-case`` with rows keyed ``rxdsp_lp.compare-arrival`` in
       the one list, which also runs the sign-off command on that list at
       every level (case H9).
   * - K4
     - Superseding 1.6 moves the clocks of a chip that took 1.6 (balanced to
       390.4 and 248.4 ps for ``clk``, 205.0 and 124.1 ps for ``hclk``) by up
       to 17.4 ps. The plan also said that 1.6 passed sign-off while a
       project check of its release failed unlisted, and gave ``hclk`` the
       47 ps skew limit of ``clk`` (5% of its 4 ns period is 200 ps).
     - minor
     - The 1.7 notes give both sets of arrivals: 1.7 is a drop-in for 1.5
       and a replacement for 1.6. They say that both lp levels of 1.6 passed
       and its release missed the drop-in target, and give each clock its
       own skew limit.
     - The integration notes and release notes of 1.7.

Review of release 1.8, one list of open items and the AHB slave's reset rules
-----------------------------------------------------------------------------

The plan of release 1.8 was read against the requirements and the sign-off
command's help on overview, project, closing, function and levels. The
verdict's keys and exit codes, the AHB slave's reset rules edge by edge at the
synchronizer's two- and three-cycle releases, the comment edits against the
byte-for-byte rebuilds and the machine time were worked through.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - With the master held to IDLE while ``hresetn`` is low, no trace takes
       a transfer during reset, so the ERROR rule passes vacuously and a
       slave that answers OKAY and applies the write passes.
     - serious
     - The master keeps its address phase while ``ahb_readyout`` is low and
       is free otherwise. Every rule's condition has a cover that must be
       reached, and a second deliberate fault answers OKAY for ERROR.
     - ``make proof-ahb-reset`` (22 of 22 covers, among them a transfer taken
       while ``hresetn`` is low) and ``make proof-ahb-reset-cases`` with the
       traces of both faults and of the two that a probe found surviving
       the first proof (runs M1 to M3).
   * - H2
     - A transfer taken at the last edge before ``hresetn`` rises with a fast
       synchronizer and one taken at the first edge after with a slow one give
       the slave the same values on the same edges, so no slave can answer the
       first with ERROR and the second normally.
     - serious
     - The ERROR rule holds for a transfer taken two or more edges before the
       synchronizer's first flop samples the rise; one taken at the last edge
       before may end either way, and the specification and interface say so.
     - The proof, with covers of the last-edge case ending each way; the
       specification, section AHB during a fabric reset.
   * - H3
     - "No register changes during internal reset" fails on a correct slave,
       whose reset loads reset values and whose address-phase registers hold
       a waiting transfer.
     - serious
     - No bus write takes effect during internal reset: each register of the
       map keeps its value or takes its reset value.
     - The proof (``write_outside_reset``, ``reset_no_request``, the
       ``effect_*`` and ``reset_*`` registers, run M3).
   * - H4
     - A transfer taken just after a rise, with ``hresetn`` falling again,
       waits and gets ERROR, whose second cycle has ``ahb_resp`` high after
       the fifth cycle of internal reset, against the rule as written.
     - serious
     - After the fifth cycle ``ahb_readyout`` is high and ``ahb_resp`` low
       unless a transfer is in its data phase, waiting or in either ERROR
       cycle.
     - The proof (``idle_after_fifth_cycle``), with a cover of a wait cut by
       a new reset.
   * - H5
     - A transfer taken after the rise, during whose wait ``hresetn`` falls
       again, cannot both complete normally and leave the registers alone.
     - serious
     - Normal completion is required only while ``hresetn`` stays high from
       capture to completion. A wait cut by a new fall has no effect and ends
       with ERROR for an access in error and OKAY otherwise, as the
       specification now states.
     - The proof (``cut_response`` and the ``effect_*`` registers); the
       specification.
   * - H6
     - A k-induction step that fails from an unreachable state is no
       counterexample, and the simulator cannot replay a three-cycle release,
       since its synchronizer always takes two edges.
     - minor
     - The induction passes at length 6 with no invariant added, and abc pdr
       proves every property as well. Only a base-case trace counts as a
       counterexample, and the kept traces are Yosys witness files replayed
       through the proof's own model with the synchronizer model in it.
     - The proof's engines and cases (runs M1 and M3).
   * - H7
     - With the model choosing a late release on a fall too, an ``hresetn``
       low at a single edge can be missed, a reset that the RTL would see.
     - minor
     - The proof assumes the specification's minimum of 4 ``hclk`` periods
       low.
     - The proof's assumptions (``formal/ahb_reset_proof.sv``).
   * - H8
     - The 1.125 GHz ECO target and the compact target change too, but only
       the lp and 1.0625 GHz targets were to run ``--release``.
     - minor
     - Every changed target runs ``--release`` from a clean checkout, and the
       case's sign-off runs take every level.
     - The release runs R27 to R30.
   * - H9
     - A verdict that reads only keys without a colon never sees a colon key,
       so its case of a colon key cannot fail.
     - minor
     - The verdict reads every key and fails on a colon key whose check part
       names a project step; the sign-off command stops on the same row.
     - ``make signoff-verdict-case`` (in CI): OPEN with a listed row (exit 1
       with ``--release``), FAIL on a listed ``compare-abstract``, a stale
       row, an unlisted failure and a colon key, and the sign-off command on
       the list at all 12 levels (run Q1).

Review of release 1.9, the snapshot and AHB reset mends
-------------------------------------------------------

The mends of release 1.9 were read against the specification's sections
Snapshots, Clocks and resets and AHB during a fabric reset, AMBA 3 AHB-Lite's
reset rule, the sign-off command's help on logic (crossings) and closing, and
the locked bench's bus master. The snapshot handshake was worked through for a
fabric reset at every step of a collection, and the slave's outputs edge by
edge for a fall in each kind of data phase.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - A fabric reset drops a snapshot request while the compute domain
       collects for it. The fabric's ``SNAP_ARM`` waits only for the
       acknowledge to be low, which it is while the old collection runs, so
       the next request is answered by the old collection's ``done``.
     - serious
     - The compute side marks a collection whose request falls before it is
       done and acknowledges only one whose request stood to its end. A
       request that stands when a dropped collection ends starts its own.
     - Bench run ``snapshot_reset`` (eight tries, fails on the 1.8 RTL).
   * - J2
     - The set link could show the same shape.
     - none
     - None needed: the compute side loads the set and raises the acknowledge
       in the one cycle in which it sees the request, so no load outlives its
       request.
     - Bench runs ``commits`` and ``resets``.
   * - J3
     - The slave sees ``hresetn`` only through its synchronizer, so a
       transfer in its data phase when ``hresetn`` falls runs on for two
       edges and can show an ERROR cycle with ``ahb_readyout`` low during
       reset, against AHB-Lite's reset rule.
     - serious
     - A flop of the slave's own samples ``hresetn``. The first edge at which
       it reads low cuts the data phase in progress: ``ahb_readyout`` is high
       in the next cycle, the transfer ends with OKAY and has no effect.
     - Bench run ``reset_ready`` (12 tries, fails on the 1.8 RTL); the
       proof's ``cut_ready`` and kept fault ``cut_ignored``.
   * - J4
     - Holding ``ahb_readyout`` high for every cycle in which that flop reads
       low answers a transfer taken during the internal reset at once, which
       breaks the wait that the bench requires of such transfers (the first
       try failed bench run ``registers``).
     - serious
     - Only the first low sample cuts. Transfers taken while ``hresetn`` is
       low keep the rules of release 1.8.
     - Bench run ``registers``; the proof's reference rules.
   * - J5
     - Forcing OKAY in the cycle after an ERROR's first cycle would end an
       ERROR without its second cycle.
     - serious
     - An ERROR whose first cycle was shown before the cut completes.
     - Bench run ``reset_ready`` (reads in error); the proof's
       ``cut_response``.
   * - J6
     - The cut flop and the synchronizer's first flop sample the same pin and
       may resolve a fall at different edges.
     - minor
     - The rules name the edge at which the slave's own flop reads low, and
       the proof chooses each flop's edge on its own.
     - ``make proof-ahb-reset`` (28 of 28 covers).
   * - J7
     - One flop on an asynchronous pin that feeds logic is not the two-flop
       chain that sign-off's reset scheme verifies.
     - minor
     - Its crossing is listed as ``other`` with the reason: the master
       samples the outputs one cycle later, so the flop has a whole cycle to
       resolve. Sign-off prints it as not verified.
     - Listed under Open weaknesses; bench run ``reset_ready``.
   * - J8
     - The delivered-constraints check failed a correct delivery whose worst
       hold path became a port path only in the stand-alone reading.
     - minor
     - Internal paths are compared exactly on their own, and the whole design
       within the port tolerance where either reading's worst is a port path.
     - The check fails on a stand-alone SDC with 2 ps more hold uncertainty
       on ``clk`` (internal hold 3.06 against 5.06 ps, run G1).
   * - J9
     - A new layout run places the pins again from the new netlist and moves
       them (1,076 shape differences on the 1.0625 GHz top, G1), so a chip
       planned with the earlier release would have to route to new places.
     - serious
     - Each top takes its pins from a table of its released abstract.
     - ``scripts/compare_dropin.py`` finds all 647 pins equal on each 1.9
       abstract against its earlier release (G9 to G12), and the low-power
       top's ``compare-abstract`` in its sign-off steps.
   * - J10
     - A top laid out again can read its ports differently in a consumer of
       its views, which has no common-path credit: ``fec_data[104]`` hold
       -0.6 ps at SS (G1), 25 ``adc_data`` inputs up to 4.8 ps short of setup
       on the low-power top (G2), while sign-off's own slack passed.
     - serious
     - Every top pads output ports below 30 ps of hold at FF, and the
       low-power top keeps 20 ps of setup on its inputs, as the 1.125 GHz
       grade did.
     - ``make handoff`` (the consumer check) on every 1.9 delivery.
   * - J11
     - The 1.0625 GHz top gave ``coef_ffe[70]`` of ``u_tile0`` 16.93 ps of
       flat hold against the tiles' 20 ps input budget (G8).
     - serious
     - That top pads the tiles' coefficient pins below 30 ps of hold at FF.
     - ``make tile-budget`` (least 20.95 ps, G12).
   * - J12
     - The new tops' clock arrivals move by up to 33 ps from the releases
       they replace.
     - minor
     - Not mended for the three tops without an aim stage; the integration
       notes give each move. The low-power top aims at release 1.5's
       arrivals but misses by up to 8.8 ps (G16), which stays listed.
     - Integration notes, section Release 1.9; listed under Open weaknesses.

Review of the snapshot latency test (after release 1.9)
-------------------------------------------------------

A one-line fault of ``top_corr_sum`` passed every run of the bench: the
collection counted the cycles between its captures instead of the captures
(line 53, ``if (capture)`` inverted). It was worked through cycle by cycle
and run on the collection alone. The snapshot's values do not change, since
the tiles hold what they took at ``corr_snap`` and every later walk reads
them again, but ``done`` comes 384 ``clk`` cycles late, after the walk
counter has wrapped three times. ``SNAP_VALID`` then rises about 90
``hclk`` cycles after the 22 that the specification allows (section
Snapshots), and the bench's snapshot waits allow 400 polls of ``STATUS``.
The RTL does not change.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - No bench holds a snapshot to its 22-cycle bound, so a collection that
       ends late, with the right values, passes.
     - serious
     - The snapshot bench (``tests/rxdsp_snapshot_tb.sv``) reads ``STATUS``
       back to back after each of 32 requests per run, at many phases of
       ``clk`` against ``hclk``, with the input idle and with beats, and a
       second request in flight in 8 of them. Every snapshot must be done by
       the read taken at the 24th edge after the write, one edge for the
       read itself. On the RTL every snapshot is done 19 edges after its
       request at 941 ps and 18 at 888 ps.
     - ``make bench-snapshot-cases`` in CI: the bench passes on the RTL and
       fails on the fault (``tests/cases/snapshot_count_inverted.patch``) at
       the first snapshot of each seed. Sign-off's coverage and mutants
       count the bench as an extra bench of every top, but a release run
       counts the main bench alone.
   * - K2
     - The commit bounds (``COMMIT_BUSY`` clear within 10 ``hclk`` cycles,
       a pending transfer within 10 more, the set reloaded within 5 after a
       compute reset) are held by no run either: the bench's waits for
       ``COMMIT_BUSY`` and for the reload also allow 400 polls.
     - minor
     - None. A fault that only delays a set transfer within those polls
       can pass.
     - Listed under Open weaknesses in the release notes.
