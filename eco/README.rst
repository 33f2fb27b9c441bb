SRAM pin ECO of release 1.5
===========================

Release 1.9 lays both grades out again and streams the SRAM pins 44 nm long in
the flow itself, so this ECO is no longer part of the build or of CI. Its
scripts, its sign-off configurations (``signoff/*_eco1.toml``) and its views
(``views_eco1/``, ``views_1125_eco1/``) stay as they were, and they run at
commit 894b8bc (release 1.8), where ``make signoff`` and ``make signoff
GRADE=1125`` build and check them.

The kit has no layout of ``fakeram7_64x256``, so each stream draws the SRAM
from its LEF, with the pin shapes copied onto M4. The LEF's pins are 36 nm long
and M4 asks 44 nm of a shape. A pin that a route reaches is covered by the
route's wider metal, but the input SRAM's 32 read bits that the tile leaves
open stay 36 nm stubs, which break M4.W.5 in every tile of the streams
delivered with releases 1.2 and 1.3.

This ECO corrects both released grades without touching their designs. The
RTL and scripts of 1.2 and 1.3 stay as they are, so ``make`` still rebuilds
their final databases and deliveries to ``views/MANIFEST`` and
``views_1125/MANIFEST``. ``write_db.tcl`` reads each released final database
and writes it again, with its DEF, as the ECO level's own; nothing is edited.
The tile and the top are then streamed as the released streams were, with the
SRAM's pin metal drawn 44 nm long, into the macro.

==========================  ==============================  ==============================
ECO level                   starts from                     build folder
==========================  ==============================  ==============================
``rxdsp_tile_eco1``         final tile database of 1.2      ``build/rxdsp_tile_eco1``
``rxdsp_eco1``              final top database of 1.2       ``build/rxdsp_eco1``
``rxdsp_tile_1125_eco1``    final tile database of 1.3      ``build/rxdsp_tile_1125_eco1``
``rxdsp_1125_eco1``         final top database of 1.3       ``build/rxdsp_1125_eco1``
==========================  ==============================  ==============================

The ECO top takes the ECO tile's stream. Its abstract and timing models of the
tile are the release's, since the tile's database is.

Targets (``eco.mk``, with ``GRADE`` empty or ``1125``):

- ``make eco``: the ECO databases and streams of the grade.
- ``make compare-streams``: each ECO stream against the released stream of its
  level, shape by shape. It passes only where every difference is M4 of
  ``fakeram7_64x256`` at a pin. ``make compare-streams-case`` shows it failing
  on a stream with one more M4 shape.
- ``make handoff-eco``: the delivery of release 1.5, which must equal
  ``views_eco1/MANIFEST`` (``views_1125_eco1/`` for the 1.125 GHz grade) and
  differ from the release's delivery only in the GDS, each text view's first
  line aside. ``make compare-delivery-case`` shows that comparison failing on a
  view changed in another line.
- ``make signoff`` (``signoff-eco``): rebuilds the grade's released levels from
  empty build folders, then the ECO, signs off both ECO levels and runs the
  project's own checks.

Sign-off holds each ECO database to the released one with ``[frozen]``, and the
goals bound the cells added, removed and moved and the nets rerouted at 0.
