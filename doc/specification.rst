Woodruff-RXDSP specification
============================

Woodruff-RXDSP is the receive equalizer and joint pair demapper for one lane
of a short-reach PAM6 optical link. It takes 32 seven-bit ADC samples per
valid beat and returns 16 decoded symbol pairs per valid beat, each pair as
five soft bits, to the host-side FEC decoder. It runs at 1.0625 GHz on ASAP7,
and a second speed grade of the same RTL runs at 1.125 GHz (see Speed grades).
The block is one top level, ``rxdsp``, which holds eight copies of one
hardened tile, ``rxdsp_tile``. Each tile equalizes and demaps two pairs per
cycle and owns two ``fakeram7_64x256`` SRAMs.

This document is the plan: the arithmetic that the reference model and the RTL
share bit for bit, the data flow, the clocks and resets, and the floorplan.
Ports and registers are in the interface specification.

Data flow
---------

Samples and symbols
~~~~~~~~~~~~~~~~~~~

A beat is 32 samples, each a 7-bit two's complement number (-64 to 63).
Sample ``i`` of a beat is ``adc_data[7*i+6 : 7*i]`` and sample 0 is the
earliest. Symbols follow samples one for one, and pair ``j`` of a beat is
samples ``2j`` (first symbol) and ``2j+1`` (second symbol).

A PAM6 symbol has a level index ``k`` from 0 to 5. In the equalized domain the
level of index ``k`` sits at

    V(k) = 32*k - 80          (-80, -48, -16, 16, 48, 80)

and its DFE multiplier is ``m(k) = 2*k - 5`` (-5, -3, -1, 1, 3, 5).

Segments
~~~~~~~~

The top numbers accepted beats from reset and groups them into segments of 15
new beats. Segment ``n`` goes to tile ``n mod 8``. A segment is 16 words in
the tile's input SRAM: word 0 is the last beat of segment ``n-1`` and words 1
to 15 are the segment's own beats. Word 0 of segment 0 holds zero samples.
Each segment is therefore 256 pairs (512 symbols), numbered 0 to 255 within
the segment.

Pairs 0 to 14 are warm-up pairs. They are decided, so that the DFE settles,
but not output. Pairs 15 to 254 are output. Pair 255 cannot be decided, since
its FFE needs two samples of the next segment, and the next segment decides it
as its own pair 15. The output stream is therefore one pair behind the input
beats: output word ``w`` (0 to 14) of segment ``n`` holds pairs ``16*w + 15``
to ``16*w + 30``. The first output pair after reset is decoded from the zero
warm-up word.

Every segment is decoded on its own. Samples before word 0 are zero, the DFE
starts from a fixed level, and the accumulators and the slicer carry nothing
from one segment to the next. The output of a segment depends only on its 16
words and on the coefficient set it was given.

Equalizer arithmetic
--------------------

FFE
~~~

The FFE has ``N_TAPS`` taps (5 to 9; the tile's parameter) with two precursor
taps. Coefficients ``c[0]`` to ``c[N_TAPS-1]`` are 8-bit signed. For symbol
``s`` of a segment (0 to 511), with ``x[t]`` the segment's samples and
``x[t] = 0`` for ``t < 0``:

    acc[s] = sum over k of c[k] * x[s + 2 - k]          (exact, signed)
    y[s]   = sat9( floor( (acc[s] + 16) / 32 ) )

``c[2]`` is the main cursor, ``c[0]`` and ``c[1]`` the precursors and the rest
postcursors. The division by 32 is an arithmetic shift right by 5 after adding
half, so the result is rounded half up. ``sat9`` saturates to -256 to 255. A
coefficient of 32 is a gain of one.

DFE
~~~

The DFE tap ``d`` is 7-bit signed. The feedback for a previous level ``p`` is

    fb(p) = d * m(p)

built by shift-and-add: ``d``, ``3d = 2d + d`` and ``5d = 4d + d``, and their
negations. The equalized value of symbol ``s`` is

    z[s] = y[s] - fb(level of symbol s-1)

with no rounding or saturation (11 bits hold it). The previous level of symbol
0 of every segment is the warm-up level, index 2 (V = -16).

Joint pair slicer
~~~~~~~~~~~~~~~~~

A pair carries 5 bits on a 32-point cross constellation: the 6 x 6 grid of
level indices ``(a, b)`` without its four corners (0,0), (0,5), (5,0) and
(5,5). ``a`` is the first symbol's level and ``b`` the second's.

For a pair whose first symbol follows level ``p``, with FFE outputs ``y0`` and
``y1``, the metric of a point is the L1 distance::

    z0      = y0 - fb(p)
    w(a)    = y1 - fb(a)
    M(a, b) = |z0 - V(a)| + |w(a) - V(b)|

The decision is the point of least metric. It is found in two steps, and
equal metrics are settled by these steps exactly:

1. For each ``a``, ``b*(a)`` is the count of thresholds -64, -32, 0, 32 and 64
   that ``w(a)`` is greater than or equal to (ties go to the upper level).
   For ``a`` = 0 or 5 it is then clamped to 1 to 4. ``R(a) = |w(a) - V(b*(a))|``.
2. ``a*`` is the ``a`` of least ``|z0 - V(a)| + R(a)``, the lowest ``a`` on a tie.

The pair's decision is ``(a*, b*(a*))`` and its second symbol's level is the
previous level of the next pair.

Because ``z0`` is the only term that depends on ``p``, the tile computes the
six decisions for every ``p`` ahead of the loop, and the loop only selects.
For the second pair of a cycle, ``p`` is the first pair's second level.

Bit labeling
~~~~~~~~~~~~

The label ``L[4:0]`` of point ``(a, b)`` uses the 2-bit Gray code
``g(0) = 00, g(1) = 01, g(2) = 11, g(3) = 10``:

=====================  ==========================
points                 label ``L[4:0]``
=====================  ==========================
inner, a and b in 1-4  ``0, g(a-1), g(b-1)``
top row, a = 0         ``1, 00, g(b-1)``
bottom row, a = 5      ``1, 10, g(b-1)``
left column, b = 0     ``1, 01, g(a-1)``
right column, b = 5    ``1, 11, g(a-1)``
=====================  ==========================

Every inner point differs from its inner neighbours in one bit, and every
top or bottom edge point from the inner point next to it in one bit.

Soft demapper
~~~~~~~~~~~~~

For each label bit ``i`` the demapper takes the least metric over the 16
points whose bit ``i`` differs from the decision's, with the resolved previous
level:

    D[i]   = min over (a, b) with L[i] != Ldec[i] of M(a, b)  -  M(a*, b*)
    mag[i] = min(3, floor(D[i] / 8))

``D[i]`` is never negative, since the decision has the least metric of all 32
points. The LLR of bit ``i`` is three bits, ``{Ldec[i], mag[i]}``: the sign bit
is the hard bit itself, so a magnitude of zero cannot flip a decision.

Output word
~~~~~~~~~~~

An output word is 240 bits: 16 pairs of 15 bits, pair ``j`` at bits
``15*j+14 : 15*j`` and pair 0 first in time. Within a pair, the LLR of label
bit ``i`` is at bits ``3*i+2 : 3*i``.

Tap correlations
~~~~~~~~~~~~~~~~

Each tile keeps ``N_TAPS + 1`` sign-sign correlation accumulators for
adaptation. Let ``sg(v)`` be +1 for ``v >= 0`` and -1 otherwise, and let the
error of a symbol be ``e[s] = z[s] - V(k[s])`` with ``k[s]`` its decided
level. For every symbol of the output pairs 15 to 254:

    corr[k]       += sg(e[s]) * sg(x[s + 2 - k])        k = 0 .. N_TAPS-1
    corr[N_TAPS]  += sg(e[s]) * sg(V(k[s-1]))           the DFE tap

with ``x[t] = 0`` before word 0 (so ``sg`` gives +1 there). The accumulators
are 16-bit signed and saturate at -32768 and 32767. A snapshot copies every
tile's accumulators and clears them in the same cycle, so that across
consecutive snapshots every symbol is counted exactly once. The top adds the
eight tiles' values for each tap into a 20-bit signed snapshot.

Timing recovery
---------------

The top runs a baud-rate timing-error detector on the raw samples of every
accepted beat, with its own sign slicer ``c(x) = sg(x)``. With ``x[-1]`` the
last sample of the previous accepted beat (zero after a compute reset):

    t[i] = x[i] * c(x[i-1]) - x[i-1] * c(x[i])          i = 0 .. 31
    T    = sum of t[i]                                 (14 bits signed)

The proportional-integral loop filter and the phase accumulator update once
per accepted beat, while the loop is enabled (``CTRL.LOOP_EN``):

    I   = sat20( I + (T >>> KI) )                      20-bit signed
    v   = (T >>> KP) + (I >>> 6)
    PH  = (PH + v) mod 2^16                            16-bit
    adc_phase = PH[15:8]

``>>>`` is an arithmetic shift right, ``KP`` and ``KI`` are the 4-bit gain
shifts of ``CTRL``, and ``v`` is added sign-extended. With the loop disabled,
``I`` and ``PH`` hold and ``x[-1]`` still follows the beats. A compute reset
clears ``I``, ``PH`` and ``x[-1]``.

The ADC's timing loop runs through this path, so its latency is fixed: the
phase code that includes beat ``b`` appears on ``adc_phase`` at the sixth
rising edge of ``clk`` after the edge that captured beat ``b``. The budget in
the requirements is seven cycles.

Coefficient sets
----------------

The coefficient set is the FFE coefficients, the DFE tap and the loop
settings of ``CTRL``. Firmware writes the shadow registers in the fabric
domain and then writes ``COMMIT``, which copies the shadows into the committed
set and transfers it to the compute domain. The compute domain applies a set
whole, in one cycle, when a transfer completes.

Every segment is decoded with one set from its first pair to its last. A
segment takes the set that is applied in the cycle that its last beat is
written, and sets take effect in segment order: once a segment has the new
set, every later segment has it too. The timing-recovery loop takes a new set
at the next accepted beat.

Commits
~~~~~~~

The AHB slave never waits on the compute domain, so a commit is posted. There
is one transfer in flight and one pending flag:

* A commit while no transfer is active starts one with the committed set.
* A commit while a transfer is active sets the pending flag. When the active
  transfer completes, another one with the latest committed set follows.
* ``STATUS.COMMIT_BUSY`` is high while a transfer is active or pending, or
  while the compute domain reports its set not loaded.

The compute domain applies the set within 2 ``hclk`` cycles of the edge that
ends the ``COMMIT`` write, so the timing-recovery loop has it from the first
beat accepted after that. ``COMMIT_BUSY`` clears within 10 ``hclk`` cycles
of that edge, and a pending transfer completes within 10 cycles of the end
of the active one. After a compute reset the set is loaded within 5 ``hclk``
cycles of the release of the compute domain's internal reset.

A commit, or a snapshot request, written while the fabric sees the compute
domain in reset gets an ERROR response and changes nothing.

The compute domain drives a "set loaded" level, cleared by its reset and set
by a completed transfer. Whenever the fabric sees that level low, the compute
domain out of reset and the link idle, it starts a transfer of the committed
set on its own. This reloads the set after every compute reset, including one
that the fabric missed while it was itself in reset. The feeder ignores
``adc_valid`` until the set is loaded.

Snapshots
~~~~~~~~~

A write of ``SNAPSHOT`` asks the compute domain for the correlation sums and
the loop state. The compute domain snapshots all tiles, adds them, and returns
the result with the phase code and the integrator. The fabric copies it into
the ``CORR`` and ``LOOP`` registers and sets ``STATUS.SNAP_VALID``, within 22
``hclk`` cycles of the edge that ends the ``SNAPSHOT`` write. A snapshot
request while one is in flight is ignored.

The answer to a request is always a snapshot cut after that request. A fabric
reset drops a request in flight, but the compute domain may already be
collecting for it, and a collection always runs to its end. The compute
domain therefore acknowledges only a collection whose request stood until the
collection ended. A dropped collection ends without an acknowledge, and a new
request that stands by then starts a collection of its own. The sums that a
dropped collection took are lost, so the next snapshot counts from that cut.

Clocks and resets
-----------------

=======  =========  =====================  ==============================================
clock    port       period                 drives
=======  =========  =====================  ==============================================
compute  ``clk``    0.941 ns (1.0625 GHz)  datapath, SRAMs, timing recovery, crossings
fabric   ``hclk``   4.0 ns (250 MHz)       AHB-Lite slave, shadow and status registers
=======  =========  =====================  ==============================================

The clocks are asynchronous. ``rst_n`` resets the compute domain and
``hresetn`` the fabric domain. Each reset input passes a two-flop synchronizer
in its own domain, for assertion as well as release, so that outputs to
running neighbours change only on clock edges. Registers then reset
synchronously. ASAP7 has no scan flop with an asynchronous reset, and a
synchronized assertion keeps ``fec_valid`` and ``adc_phase`` free of glitches
when a reset arrives in mid-traffic. The AHB slave also samples ``hresetn``
in one flop of its own, so that a transfer in its data phase ends at once
(AHB during a fabric reset). That flop changes only at ``hclk`` edges too.

The internal reset asserts at the second rising edge after the reset input
falls and releases at the second rising edge after it rises. Both clocks must
run during a reset. The minimum lengths are:

* ``rst_n``: 16 ns (4 ``hclk`` periods), so that the fabric's synchronizer
  sees it. That is 18 ``clk`` periods at 941 ps (16.938 ns) and 19 at 888 ps
  in the 1.125 GHz grade.
* ``hresetn``: 4 ``hclk`` periods (16 ns).

A compute reset alone:

* drops ``fec_valid`` from the third ``clk`` edge after ``rst_n`` falls, and
  ignores ``adc_valid`` until the set is reloaded after release;
* empties the feeder, the tiles, their correlation accumulators included,
  and the read-back. Segments in flight are lost, and numbering restarts at
  segment 0 with a zero warm-up word;
* clears the timing-recovery state;
* keeps the fabric running. A transfer to the compute domain in flight is
  dropped by the fabric, which then reloads the committed set. A snapshot in
  flight completes if the fabric had already seen its acknowledge, with the
  data taken before the reset; otherwise it ends with ``STATUS.SNAP_ABORT``.

A fabric reset alone:

* returns the shadow and committed registers and the status to their reset
  values;
* leaves the applied set in the compute domain in use until the next commit;
* drops a transfer in flight. The compute domain applies a set only when its
  transfer completes, so no set is half applied.

After either reset, a side starts no transfer until it has seen its partner's
handshake signal low.

AHB during a fabric reset
~~~~~~~~~~~~~~~~~~~~~~~~~

AHB-Lite asks every slave to keep HREADYOUT high during a reset, while the
masters drive IDLE. The synchronizer asserts the fabric's internal reset two
edges after ``hresetn`` falls, which is too late for a transfer already in
its data phase. We therefore sample ``hresetn`` in one more flop
(``u_regs.hresetn_low``), which only the bus logic reads. The first edge at
which it samples ``hresetn`` low cuts the data phase in progress:

* In the next cycle ``ahb_readyout`` is high, so the transfer ends at the
  next edge. It ends with OKAY and has no effect, whatever it was waiting for
  (the release of an internal reset, bit 0 of a ``COMMIT`` or ``SNAPSHOT``
  write in compute reset, or the second cycle of an ERROR not yet shown).
* A transfer whose first ERROR cycle (``ahb_readyout`` low, ``ahb_resp``
  high) ended at that edge ends with its second ERROR cycle, as without the
  reset.
* A cut read returns what ``ahb_rdata`` holds: the value that a read without
  a wait state loaded in its address phase, or zero once the internal reset
  has cleared it.

For example, a ``COMMIT`` write with bit 0 set, whose address phase is taken
at edge A while ``STATUS.CMP_RESET`` is high, waits from A to A+1. If
``hresetn`` falls between A and A+1, ``ahb_readyout`` is high from A+1 and the
write ends at A+2 with OKAY. If the flop resolves late at A+1, the write shows
its first ERROR cycle from A+1 and its second from A+2. Neither changes the
committed set. With a master that drives IDLE, ``ahb_readyout`` then stays
high and ``ahb_resp`` low for as long as ``hresetn`` is low. The flop may go
metastable when ``hresetn`` falls close to an edge, but the master samples the
outputs one cycle later, so it has a whole ``hclk`` period to resolve. Only
the first low sample cuts, and the flop plays no other part in the reset.

A master may go on driving transfers while ``hresetn`` is low, which an
AHB-Lite master does not do. The slave takes an address phase whenever the
bus offers one, whether or not the internal reset is active, because the
capture register needs no reset. A transfer taken while the internal reset is
active waits with ``ahb_readyout`` low for as long as the slave sees the
internal reset, three cycles at most. When the internal reset ends within
those three cycles, the transfer goes on as it would without a reset (OKAY,
ERROR, or the wait state of a ``COMMIT`` or ``SNAPSHOT`` write in compute
reset). Otherwise it gets ERROR and has no effect. No write takes effect while
the internal reset is active.

Three cycles cover the release, which the slave sees two edges after the
synchronizer's first flop samples ``hresetn`` high. That flop samples the rise
at the first edge after it, or at the next one when it resolves late, so the
outcome depends on where the transfer is taken:

* A transfer taken at or after the first edge at which ``hresetn`` is high
  waits three cycles at most and completes normally, provided ``hresetn``
  stays high until it completes. A transfer in the first cycle after a reset
  is therefore never lost.
* A transfer taken at the last edge at which ``hresetn`` is low completes
  normally or gets ERROR, since the two cases look alike through the
  synchronizer.
* A transfer taken while the internal reset is active, with the first flop
  holding the reset at that edge and two or more edges before it samples
  ``hresetn`` high, gets ERROR and has no effect, unless ``hresetn`` falls
  again before the wait ends (below).

For example, take a read of ``ID`` and ``hresetn`` rising between edges 10
and 11. The slave sees the release at edge 13, or at edge 14 when the first
flop resolves late. A read taken at edge 11 completes with OKAY at edge 14 or
15. One taken at edge 10 completes with OKAY at edge 14 if the release is seen
at edge 13, and gets ERROR otherwise. One taken at edge 9 or earlier gets
ERROR.

``hresetn`` can fall again while a transfer still waits for the release only
if it was high for one or two cycles. When the bus flop sampled ``hresetn``
high in between, that fall is cut like any other: the transfer ends with OKAY
and no effect in the cycle after the flop samples the fall, even where its
address, size or direction is in error. When only the synchronizer's first
flop saw the high, the transfer has no effect and leaves the wait at the edge
after that flop samples the fall, with ERROR if its address, size or direction
is in error and OKAY otherwise.

The same rules clear whatever state the slave powers up in. Counting the
first cycle in which the internal reset is active as the first, from the end
of the fifth cycle on ``ahb_readyout`` is high and ``ahb_resp`` low unless a
transfer is in its data phase (waiting, or in either cycle of its ERROR). This
holds whether or not the internal reset is still active by then, because a
reset of the minimum length keeps it active for three cycles at least.

Modes
-----

``func`` is the functional mode. ``shift`` is scan shift at 100 MHz, with
``scan_en`` and ``test_mode`` high and both clocks at 10 ns. Clock gates are
ICG cells behind a wrapper, with their test enable on ``scan_en``.
``test_mode`` bypasses the reset synchronizers. Every flop except the
synchronizers' is on a scan chain, and no chain mixes clocks. A tile has four
chains, and the top has 36: chain ``4*t + c`` is chain ``c`` of tile ``t``,
and chains 32 to 35 are the top's own. Scan outputs are tied low in the RTL
and connected when the chains are stitched.

Tile pipeline
-------------

A tile starts a segment when the feeder reports it complete, and takes exactly
128 cycles for its 256 pairs, two per cycle. At the full input rate a segment
arrives for each tile every 128 cycles, so the tile streams with no bubble.

==================  ===========================================================
stage               function
==================  ===========================================================
input               SRAM read, three words of prefetch, sample window
FFE                 ``N_TAPS`` x 4 products, adder trees, rounding, saturation
DFE speculation     level products, the six decisions of each pair
DFE loop            the registered last level selects pair A's decision, A's
                    second level selects pair B's, and both register
demapper            32 metrics with the resolved level, five LLRs per pair
correlations        sign-sign products, accumulated
output              16 pairs per word into the output SRAM
==================  ===========================================================

The DFE loop is one cycle. It holds the two 6:1 selections on one-hot levels
and one more term that loads the warm-up level at reset and at the start of a
segment. Scan flops have no reset pin, so a flushed level register can hold
no valid level, and that term brings it back.

SRAM buffering
~~~~~~~~~~~~~~

==========================  ====================  ===============  ======================  ==========================
SRAM                        writer                reader           priority                buffer on the losing side
==========================  ====================  ===============  ======================  ==========================
input, 2 x 16 words         feeder, 1 word/beat   tile, 1 per 8    write                   three words of prefetch
output, 2 x 15 words        tile, 1 per 8         read-back, 15    read                    two words of write buffer
==========================  ====================  ===============  ======================  ==========================

Input words use addresses 0 to 15 (half 0) and 16 to 31 (half 1), and output
words 0 to 14 and 16 to 30. Bits 255:224 of an input word and 255:240 of an
output word are written as zero.

Sizes and margins
-----------------

Estimates are about 24,000 cells per tile and 12,500 for the top's own logic.
``N_TAPS`` is set between 5 and 9 after the first synthesis, to the value
whose tile cell count comes nearest 24,000. The throughput does not depend on
it. The measured counts and the chosen value are recorded in ``runs/``.

Floorplan
---------

The tile is a rectangle of 1.2:1 (width to height) at 60% starting
utilization, counting cells, taps and macros over the core. The outline is
fixed at RTL freeze from the synthesized area, hold-delay cells included, and
never grows. The input SRAM sits in the south-west corner, flipped to face
east, and the output SRAM in the north-west corner, rotated 180 degrees, so
that both pin edges face the logic. The datapath runs north between them.
The tile's inputs enter on its south edge, except the read-back request,
which enters on the north edge beside the read data. It routes signals on M1
to M6, and its grid has M1 and M2 rails and M5 and M6 straps. The M6 straps
are its supply pins.

The top is a 2:1 rectangle with the eight tiles in two rows of four, all in
R0, with channels of at most 12 um. A south strip of about 30 um holds ADC
capture, the feeder, timing recovery and, at its west end, the registers and
crossings. A north strip of about 24 um holds the read-back and the
``fec_data`` registers. The top routes signals on M1 to M7, with M7 straps
landing on the tiles' M6 pins and M8 and M9 for power. The compute clock
enters at the south centre and reaches the eight tile clock pins through a
balanced trunk. ADC ports are on the south edge, host outputs on the north,
AHB-Lite on the west and test ports on the east.

Both outlines were frozen with the RTL, and neither may grow:

=======  ========================  ==========  =====================================================
level    die (um)                  area (um2)  derivation
=======  ========================  ==========  =====================================================
tile     120.096 x 100.44          12,063      60% starting utilization of the frozen netlist, 1.2:1
top      537.84 x 268.92           144,637     two rows of four tiles, 12 um channels and the two
                                               strips, at 2:1
=======  ========================  ==========  =====================================================

Timing budgets
~~~~~~~~~~~~~~

Setup is timed at SS (0.63 V, 100 C) and hold at FF too, with 30 ps of setup
and 8 ps of hold uncertainty and 5% OCV. Port delays count from the mean clock
arrival at the level's own registers, so the insertion delay cancels. ADC
inputs and outputs have 65% of the compute period outside, rounded up to the
ps (612 ps), ``fec_data`` 45%, rounded up to 5 ps (425 ps), and AHB-Lite
2.0 ns on ``hclk``. The SRAM Liberty is one typical view, so it takes
a 10% derate, and every figure that rests on it is an estimate.

The tile's minimum input budgets are what the top guarantees at the tile's
pins. For each tile input pin ``P`` of each of the eight tiles, at SS and FF
and in both modes, flat timing of the top with its tiles inside gives the hold
slack of the path through ``P``, with every derate, the top's launching
register's own clock arrival, its clock-to-output and its shortest wire. The
tile alone, under its own constraints with a minimum input delay of 0 at its
mean clock arrival, gives the hold slack of the same path. Their difference
is the input delay at the tile's mean arrival that the top guarantees. One
budget serves all eight tiles, so the budget in use may not exceed the least
difference over every tile, corner and mode, and ``make tile-budget`` checks
that on each grade's final layouts. For release 1.2 the least on 1.1's
layouts was taken less 10 ps:

=====================  ============================  ==========  =======
inputs                 launched by                   least       budget
=====================  ============================  ==========  =======
functional             the top's registers           +30.4 ps    +20 ps
``scan_in``            the top's scan ports          -0.8 ps     -11 ps
=====================  ============================  ==========  =======

(Measured on release 1.1's layouts, ``make tile-budget``; the least functional
figure is ``wr_addr`` and ``wr_data`` of ``u_tile1`` at FF. On release 1.2's
own layouts, which these budgets built, the least figures are +25.8 ps and
-4.6 ps, so both budgets hold; ``make tile-budget`` fails if a budget in use
exceeds the guarantee.) The scan inputs
come from the top's ports, whose own minimum budget is 0 at the top's mean
arrival, and so guarantee nothing more. The tile's views keep every hold
requirement at its pins, so the top's own sign-off still sees what a tile
needs at each input and repairs any remainder on its side.

Both grades use this one rule, and both keep the budgets of 20 ps and -11 ps.
Their margins below the least guarantee on their own final layouts are:

=========  ================================  ================================
grade      functional inputs                 ``scan_in``
=========  ================================  ================================
1.0625     +25.8 ps, margin 5.8 ps (R9)      -2.9 ps, margin 8.1 ps (R9)
1.125      +33.5 ps, margin 13.5 ps (U13)    -2.4 ps, margin 8.6 ps (U13)
=========  ================================  ================================

The least functional figure is ``seg_start`` of ``u_tile1`` at FF in both,
and the least ``scan_in`` figure ``scan_in[1]`` of ``u_tile3``. Flat timing
counts the top's port budgets from the top's own registers, as sign-off does,
and not from a mean that takes in the tiles' registers.

Static IR drop is held to 3% per rail, 1% in the tile and 2% at the top, with
2 mW for each SRAM (an estimate). SLVT cells are at most 35% of the cells at
each level.

Speed grades
------------

The same RTL (``N_TAPS = 9``) is hardened at two compute clocks. Function,
testbench and model are the same at both grades, and only the implementation
differs.

================================  =========================  ===================================
figure                            1.0625 GHz grade           1.125 GHz grade
================================  =========================  ===================================
levels                            ``rxdsp``, ``rxdsp_tile``  ``rxdsp_1125``, ``rxdsp_tile_1125``
``clk`` period at SS, hold at FF  941 ps                     888 ps
ADC in and out, outside           612 ps                     578 ps
``fec_data`` outside              425 ps                     400 ps
reset and crossing bound          941 ps                     888 ps
scan ports, outside in func       94.1 ps                    88.8 ps
``rst_n`` minimum                 16 ns, 18 periods          16 ns, 19 periods
tile input budgets                20 ps, -11 ps              20 ps, -11 ps
================================  =========================  ===================================

The grades share the outlines, macro places, layers and scan chains. Their
pins share names, edges and layers, but only 104 of the 647 share their
places, so a chip planned for one grade routes its pins again for the other.
``hclk``, the shift clock, the uncertainty, OCV, the AHB-Lite budget, the SLVT
cap and the IR drop limits do not change. Both grades deliver cells named
``rxdsp`` and ``rxdsp_tile`` with different contents, so one chip takes one
grade. ``constraints/grade.tcl`` holds the period and the tile's input budgets
of each grade, and the constraints derive every other figure of the table from
the period.
