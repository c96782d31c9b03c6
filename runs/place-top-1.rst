place-top-1: global placement diverged
======================================

The first placements of the top ran in a build of their own on the top's
first netlist (RTL ``7858006``), with a tile view of the outline of the
tile's floorplan (85.104 x 118.8 um), before the tile's abstract existed. The floorplan then fenced each column
stage to the spine under its column, fenced the three pass-through stages to
windows of the pass channel, and put a soft blockage over the rest of that
channel.

Fences
------

The placer gave every fenced region a negative density and stopped::

    [INFO GPL-0019] Utilization:                    -1.607 %
    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density -0.1100.
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

Each region counted 6,127 um2 of fixed instances inside 245 um2, next to the
row cuts around the tiles. The fences were dropped. The pass-through stages are
now flop arrays that the floorplan places in their windows, each bit in the row
of its pins, traced from ``east_in[i]``, fixed during global placement
and legalized with the rest. The column stages are left to timing-driven
placement.

Soft blockage in the pass channel
---------------------------------

Without fences, global placement still diverged at about 20% overflow, timing
driven or not, at a density of 0.62 or 0.70, and with a coarser bin grid::

    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  348 overflow: 0.211 HPWL: 820167504

Removing all blockages let it converge, and so did removing only the four
soft blockages of the pass channel, while the blockages at the mouths of the
SRAM channels stayed. A partial blockage (20% density) in the channel diverged
as well. The logic south of the hub had nowhere to spread with the channel
closed. The channel's blockage was removed.

.. list-table::
   :header-rows: 1

   * - Global placement, not timing driven
     - Overflow reached
     - Result
   * - fences and soft blockages
     - negative density
     - stopped (GPL-0307)
   * - soft blockages, density 0.62
     - 0.211
     - diverged
   * - soft blockages, density 0.70
     - 0.192
     - diverged
   * - no blockage in the pass channel
     - 0.099
     - converged
