place-top-12: the top on the signed-off tile's views, with a hold zone west of the pass array
=============================================================================================

``floorplan-top`` and ``place-top`` (2,024 s and 3.7 GB on four threads) on
the tile's views from ``eco-tile-2``. The one change to the top's flow
against ``place-top-11`` is the west hold zone: the west pass-through array
stands 21.6 um east of the west pins (``pass_hold_zone``), so that the port
buffers of ``east_in`` and the hold buffers that follow after the tree have
open channel between the pins and the flops::

    [INFO RSZ-0094] Found 539 endpoints with setup violations.
    worst slack max -13.54
    tns max -19.11
    Design area 137111 um^2 82% utilization.

The west array's 288 flops lie at x = 24.3 to 43.2 um, and the 290 input
buffers of the channel's west end at x = 1.2 to 23.7 um, all in the zone.
