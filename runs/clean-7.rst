clean-7: the rebuild of both levels with the four RTL mends
============================================================

The machine of this rebuild started with an empty build folder, so both
levels were built again from the committed files, with ``make`` stage by
stage rather than by one ``make signoff``. The tile ran its lane first on
10 threads, the top's stages followed on 5 and 8 threads, and the
experiments of ``gate-clones-1`` and the bench runs ran beside them.

Timeline (wall clock, this machine)::

    tile synth 36 s, floorplan 26 s, place 141 s, cts 333 s, groute 245 s, early views 26 s
        -> early views 12 min after the start
    tile droute, route, eco, final, gds, views -> final views 38 min after the start
    tile sign-off (6 threads, the testbench before the new tests)    29 min  (signoff-tile-12)
    top synth 36 s, floorplan 10 s, place 514 s (5 threads)
    top tree 224 s, cts 887 s (8 threads)                                     (cts-top-18)
    top tree and cts again with the clock gate clones, 224 s and 887 s        (gate-clones-1)
    top global route, 8 threads: first route 259 s, slew repair 2,696 s, then setup repair ...

The tile's clock tree and global route ran twice. The top's CTS stage of the
second flow commit (the shift-mode hold repair held to the ``scan_en``
paths) shared the tile's build folder, and ``make`` took the tile's stages
from its CTS on again, since ``flow/common/cts.tcl`` is one of their inputs.
The tile's shift repair had found nothing to repair in the first build, and
the second build's detailed route came out the same file: the route, ECO and
final stages reported up to date on their content stamps. The tile's layout
also gives the figures of ``signoff-tile-11`` (setup +5.9 ps, hold +2.4 ps,
6,205.4 um2 of cells, 165,440 um of wire).

Tile sign-off
-------------

``signoff-tile-12`` ran on the first tile build with the testbench before the
new tests. It failed only ``record``: with ``scan_en`` timed in the shift
mode the tile has 32,745 timed endpoints against the 26,192 on record, and
one exception (the functional case analysis) against two. Every timing,
layout and function check passed, the shift mode among them.
``runs/signoff.csv`` now holds the new figures, and ``signoff-tile-13`` is
the full run on the current RTL and testbench (below).

Top
---

Placement on the tile's early views: -22.76 ps (ideal clocks), the register
block's four flags on the spine at (253.9, 131.2) and (258.8, 140.3) um.
CTS: ``gate-clones-1`` gives the figures. The first route of the global route
has no overflow, and before repair setup is -90.08 ps (TNS -6.15 ns), hold
-19.69 ps, and the shift mode's setup -147.3 ps (the ``scan_en`` chain into
tile 11's pins) before its repair. The stage was still in setup repair when
this was written.
