Woodruff-RXDSP interface
========================

This page gives what is seen at the ports and registers of ``rxdsp`` and of
its tile, ``rxdsp_tile``, fully enough to verify from. The arithmetic behind
the data is in the specification.

Top-level ports
---------------

==================  ===  =====  ======  =============================================
port                dir  width  clock   function
==================  ===  =====  ======  =============================================
``clk``             in   1              compute clock, 1.0625 GHz
``rst_n``           in   1              compute reset, active low, asynchronous
``adc_data``        in   224    clk     32 samples of 7 bits, sample 0 in bits 6:0
``adc_valid``       in   1      clk     beat valid, low in at least one of every 16
                                          consecutive cycles
``adc_phase``       out  8      clk     sampling phase code to the ADC
``fec_data``        out  240    clk     16 pairs of five 3-bit LLRs
``fec_valid``       out  1      clk     ``fec_data`` valid; there is no backpressure
``hclk``            in   1              fabric clock, 250 MHz
``hresetn``         in   1              fabric reset, active low, asynchronous
``ahb_sel``         in   1      hclk    HSEL
``ahb_addr``        in   12     hclk    HADDR, byte address
``ahb_trans``       in   2      hclk    HTRANS
``ahb_write``       in   1      hclk    HWRITE
``ahb_size``        in   3      hclk    HSIZE
``ahb_burst``       in   3      hclk    HBURST, ignored
``ahb_prot``        in   4      hclk    HPROT, ignored
``ahb_wdata``       in   32     hclk    HWDATA
``ahb_ready``       in   1      hclk    HREADY of the bus
``ahb_readyout``    out  1      hclk    HREADYOUT
``ahb_rdata``       out  32     hclk    HRDATA
``ahb_resp``        out  1      hclk    HRESP, 1 is ERROR
``scan_en``         in   1              scan shift enable
``test_mode``       in   1              test mode, bypasses the reset synchronizers
``scan_in``         in   36             scan chain inputs
``scan_out``        out  36             scan chain outputs
==================  ===  =====  ======  =============================================

ADC and host streams
~~~~~~~~~~~~~~~~~~~~

A beat is taken when ``adc_valid`` is high at a rising edge of ``clk``, the
compute domain is out of reset and its coefficient set is loaded. Other beats
are dropped and take no part in numbering, decoding or timing recovery.
``adc_valid`` must be low in at least one of every 16 consecutive cycles; a
longer run of valid cycles corrupts the output.

``fec_valid`` is high for one cycle for each output word, and the words come
in stream order, 15 for each segment. Between words ``fec_data`` holds its
last value. A compute reset may change it while ``fec_valid`` is low. The
first 15 words after a compute reset are segment 0. A segment's words start
once the segment is decoded, and its last word is on ``fec_data`` 172 ``clk``
cycles after the edge that captured the segment's last beat. At 15 accepted beats in 16 cycles the
output is 15 words in 16 cycles on average, 30 symbols per cycle.

``adc_phase`` changes only at rising edges of ``clk``, at the sixth edge after
the edge that captured a beat, as the specification describes. It is zero
after a compute reset.

AHB-Lite slave
~~~~~~~~~~~~~~

A transfer is taken in its address phase when ``ahb_sel``, ``ahb_trans[1]``
and ``ahb_ready`` are high at a rising edge of ``hclk``. OKAY responses have
no wait state, with one exception given below: read data is on ``ahb_rdata`` in the data phase with
``ahb_readyout`` high. An ERROR response takes two cycles, the first with
``ahb_readyout`` low and ``ahb_resp`` high, the second with both high. A
transfer gets ERROR, and has no effect, when:

* ``ahb_size`` is not 2 (32 bits) or ``ahb_addr[1:0]`` is not zero;
* the address is not in the register map;
* it writes a read-only register;
* it writes ``COMMIT`` or ``SNAPSHOT`` with bit 0 set while ``STATUS.CMP_RESET``
  is high.

Bit 0 of such a write is known only in the data phase, and the response is
driven from registers. A write of ``COMMIT`` or ``SNAPSHOT`` whose address
phase is taken while ``STATUS.CMP_RESET`` is high therefore gets one wait
state, and then ERROR if bit 0 is set or OKAY if it is clear. Apart from a
transfer taken during a fabric reset (below), this is the only OKAY with a
wait state.

The slave keeps to AHB-Lite's reset rule. From the first ``hclk`` edge at
which it samples ``hresetn`` low, a transfer in its data phase ends at the
next edge with OKAY and no effect, or with the second cycle of an ERROR whose
first cycle has already been shown. With a master that drives IDLE,
``ahb_readyout`` then stays high and ``ahb_resp`` low while ``hresetn`` is
low.

A master may also drive transfers while ``hresetn`` is low. A transfer taken
while the fabric's internal reset is active waits with ``ahb_readyout`` low
until the internal reset ends, three cycles at most, and then completes as
above. If the internal reset has not ended by then, the transfer gets ERROR
and has no effect. Through the synchronizer, a transfer taken at or after the
first edge at which ``hresetn`` is high completes as above, one taken at the
last edge at which it is low may end either way, and one taken earlier gets
ERROR, unless ``hresetn`` falls again before the wait ends, when the fall
cuts the transfer as above. From the end of the fifth cycle of internal
reset, ``ahb_readyout`` is high and ``ahb_resp`` low unless a transfer is in
its data phase (waiting, or in either cycle of its ERROR). The specification
gives the exact conditions under AHB during a fabric reset. Reads have no side
effects.

Registers
---------

Every register is 32 bits. Reserved bits read as zero and ignore writes.
Reset values are those after ``hresetn``.

=========  ============  ======  ============  ==================================================
offset     name          access  reset         fields
=========  ============  ======  ============  ==================================================
0x000      ``ID``        RO      0x52584436    block identifier
0x004      ``CTRL``      RW      0x00000440    0 ``LOOP_EN``, 7:4 ``KP``, 11:8 ``KI``
0x008      ``COMMIT``    WO      0             0 ``GO``: commit the shadows
0x00C      ``SNAPSHOT``  WO      0             0 ``GO``: request a snapshot
0x010      ``STATUS``    RO      see below     see below
0x014      ``PARAM``     RO      ``N_TAPS``    7:0 ``N_TAPS``
0x020+4k   ``FFE[k]``    RW      k = 2: 0x20   7:0 coefficient ``c[k]``, signed, k = 0 .. N_TAPS-1
                                 else 0
0x044      ``DFE``       RW      0             6:0 DFE tap ``d``, signed
0x080+4k   ``CORR[k]``   RO      0             19:0 correlation of FFE tap k, sign-extended, k = 0 .. N_TAPS-1
0x0A4      ``CORR_DFE``  RO      0             19:0 correlation of the DFE tap, sign-extended
0x0A8      ``LOOP``      RO      0             7:0 phase code ``PH[15:8]`` (``adc_phase``),
                                               27:8 integrator ``I``, both after the same
                                               accepted beat
=========  ============  ======  ============  ==================================================

``COMMIT`` and ``SNAPSHOT`` read as zero. A write with bit 0 clear does
nothing and gets OKAY.

``STATUS`` bits:

===  ===============  ==========================================================
bit  name             meaning
===  ===============  ==========================================================
0    ``COMMIT_BUSY``  a set transfer is active or pending, or the set is not loaded
1    ``SNAP_BUSY``    a snapshot is in flight
2    ``SNAP_VALID``   ``CORR``, ``CORR_DFE`` and ``LOOP`` hold a completed snapshot
3    ``SNAP_ABORT``   the last snapshot was lost to a compute reset
4    ``CMP_RESET``    the fabric sees the compute domain in reset
5    ``SET_LOADED``   the compute domain reports its set loaded
===  ===============  ==========================================================

After ``hresetn``, ``SNAP_BUSY``, ``SNAP_VALID`` and ``SNAP_ABORT`` are 0, and
``COMMIT_BUSY``, ``CMP_RESET`` and ``SET_LOADED`` show the compute domain.
``CMP_RESET`` follows the compute domain's internal reset two ``hclk`` edges
late, and a fabric reset does not clear it. ``SNAP_VALID`` and ``SNAP_ABORT``
clear when a new snapshot is requested. A ``STATUS`` read right after a
``COMMIT`` or ``SNAPSHOT`` write already shows ``COMMIT_BUSY`` or
``SNAP_BUSY``, with ``SNAP_VALID`` and ``SNAP_ABORT`` clear. While
``SNAP_BUSY`` is high, ``CORR``, ``CORR_DFE`` and ``LOOP`` hold the previous
snapshot or already the new one. The shadows (``CTRL``, ``FFE``, ``DFE``)
read back what was written; the committed set is not readable.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A commit during an active transfer sets the pending flag, and the latest
  committed set follows when the active transfer completes. Several commits
  during one transfer give one more transfer, of the last set.
* A snapshot request during a snapshot is ignored and gets OKAY.
* The automatic reload and a commit share the one link. Whichever starts first
  is active and the other is pending, and both carry the latest committed set.
* A commit and a snapshot are independent, and either order is allowed.
* A fabric reset drops a snapshot request in flight. The first request after
  it is answered with a snapshot cut after that request, never with the one
  that the reset dropped.

Tile ports
----------

Every tile port is registered inside the tile next to its pin. Inputs enter on
the south edge, except ``rd_en`` and ``rd_addr``, which enter on the north
edge beside ``rd_data``.

==================  ===  ==============  ==================================================
port                dir  width           function
==================  ===  ==============  ==================================================
``clk``             in   1               compute clock
``rst``             in   1               synchronous reset, active high, from the top's synchronizer
``scan_en``         in   1               scan shift enable, also the clock gates' test enable
``test_mode``       in   1               test mode
``scan_in``         in   4               scan chain inputs
``scan_out``        out  4               scan chain outputs
``wr_en``           in   1               input SRAM write
``wr_addr``         in   5               input SRAM word address (half in bit 4)
``wr_data``         in   224             input SRAM word, one beat
``seg_start``       in   1               the segment in half ``seg_half`` is complete
``seg_half``        in   1               its half
``coef_ffe``        in   8*N_TAPS        FFE coefficients, ``c[k]`` in bits 8k+7:8k
``coef_dfe``        in   7               DFE tap
``rd_en``           in   1               output SRAM read
``rd_addr``         in   5               output SRAM word address (half in bit 4)
``rd_data``         out  240             read data, three cycles after ``rd_en``; zero when not read
``seg_done``        out  1               all 15 output words of half ``done_half`` are written
``done_half``       out  1               its half
``corr_snap``       in   1               copy the accumulators to the snapshot and clear them
``corr_sel``        in   4               snapshot index: 0 .. N_TAPS-1 FFE taps, N_TAPS the DFE tap
``corr_data``       out  16              the selected snapshot value, two cycles after ``corr_sel``
==================  ===  ==============  ==================================================

The feeder pulses ``seg_start`` once a segment's 16th word is written. The
tile takes ``coef_ffe`` and ``coef_dfe`` with the same pulse and keeps them
for that segment. It pulses ``seg_done`` once the segment's 15th output word
is in the SRAM, and the top then reads that half with ``rd_en``, one word a
cycle, in address order. The top never reads a half that the tile is writing,
and the tile never starts a segment into an output half that the top has not
finished reading, since tiles and halves alternate in stream order.
