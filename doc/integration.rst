Integration notes
=================

``rxdsp`` is delivered as a hard macro of 537.84 x 268.92 um with its eight
tiles inside. This page lists what chip integration receives and what it must
know to place, supply, clock and time the block. The figures come from the
whole sign-off run U6 of the top and T3 of the tile (``runs/README.rst``).

Views
-----

``make all`` builds every view from a clean checkout. Nothing below is
committed, since it is all generated.

==================  ===============================================  ==========================
view                file                                             notes
==================  ===============================================  ==========================
GDS                 ``build/rxdsp/final.gds``                        tiles and kit cells merged
layout database     ``build/rxdsp/final.def``, ``final.odb``
netlist             ``build/rxdsp/final.v``                          tiles as instances
tile netlist        ``build/rxdsp_tile/final.v``
parasitics          ``build/rxdsp/final.spef``, tile SPEF under
                    ``build/rxdsp/flat/``
constraints         ``constraints/rxdsp.sdc``                        ``SIGNOFF_MODE`` = func or shift
abstract            ``build/rxdsp/views/rxdsp.lef``
timing models       ``build/rxdsp/views/rxdsp_{SS,TT,FF}.lib``       one corner a session
tile views          ``build/rxdsp_tile/views/``                      LEF, Liberty at SS, TT, FF
==================  ===============================================  ==========================

The timing models are written from the constraints without port drivers,
whose delay would otherwise be counted into every arc. They leave out the
crossing bounds between ``clk`` and ``hclk``, which are internal.

Placement and supply
--------------------

Pins are on the die edges: the ADC interface on the south edge, the host
outputs on the north, AHB-Lite on the west and the test ports on the east.
``clk`` and ``rst_n`` sit at the centre of the south edge. Signals use M1 to
M7. Power is on M8 and M9, and the chip's bumps must land on the M9 straps.
The IR analysis assumed 16 um bumps on every VDD and VSS strap, each rail
every 43.2 x 54 um (65 VDD and 48 VSS points, listed in
``signoff/rxdsp.toml``). With that feed the static drop is 1.98% of the
supply at 189.8 mW, against the top's share of 2%. The tile adds its own
0.46% against 1%. Both figures are estimates, because they rest on 2 mW for
each SRAM.

Clocks and port timing
----------------------

``clk`` runs at 1.0625 GHz and ``hclk`` at 250 MHz, asynchronous to each
other. Port budgets count from the mean clock arrival at the block's own
registers, so the chip's clock must reach the block's pin that much earlier
than the outside register's clock to see the budgets below.

======  =============  =============  =============
clock   SS             TT             FF
======  =============  =============  =============
clk     394.6 ps       296.7 ps       241.4 ps
hclk    192.6 ps       142.1 ps       114.5 ps
======  =============  =============  =============

=====================  ==========  ==========================================
ports                  delay       meaning
=====================  ==========  ==========================================
``adc_*``              612 ps      input and output, taken by the ADC
``fec_*``              425 ps      output, taken by the FEC decoder's side
``ahb_*``              2.0 ns      input and output, on ``hclk``
=====================  ==========  ==========================================

Every port register lies within 22.7 ps of the mean arrival at every corner.

Resets and test
---------------

Both clocks must run during a reset. ``rst_n`` must stay low for at least
16 ns and ``hresetn`` for at least four ``hclk`` periods. ``adc_valid`` is
ignored until the block has loaded its coefficient set after a compute reset,
which takes a few ``hclk`` periods after release.

Scan shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high. There are
36 chains. Chains 0 to 31 run through the tiles (1,222 flops each), chains 32
to 34 hold the top's ``clk`` flops and chain 35 its ``hclk`` flops. The scan
flops have only an inverted output, so a chain may return its pattern
inverted (chains 33 and 34 do).
