view-arcs-1: the tile's clock-to-output arcs against hold at the top
=====================================================================

``flat-timing-3`` misses hold at FF by 7.5 ps from tile 9's ``rs_valid``
into ``g_col[3].u_col.drain_last[1]``, where the top's sign-off
(``signoff-top-7``) passes. This probe reads why, on the same layouts
(tile of ``signoff-tile-14``, top of ``signoff-top-7``). It ran OpenSTA on
the sign-off command's own FF timing setup of each level, with report and
dump commands added to a copy of it, one thread a run; the copies are not in
the tree, and no flow file was changed.

The same path, timed two ways at FF
-----------------------------------

::

    top with the tile's FF view:  tile clk pin 281.0 ps, rs_valid 555.8 ps (arc 274.8 ps), slack +35.0 ps
    flat, both netlists:          launch flop CLK 431.1 ps, rs_valid out 511.3 ps,      slack  -7.5 ps

The view's arc is 45 ps later than the flat path's, and the top's own
hold repair and sign-off saw the path 42.5 ps better than it is.

Cause
-----

The tile's views come from ``write_timing_model`` (``flow/msm_tile/abstract.tcl``),
which on this machine writes one delay table for each clock-to-output arc,
from the latest arrival, and no table for the earliest. Two things make that
arc later than any path a hold check should see:

- The view is written with the tile's functional constraints loaded, late
  derate 1.05 included, so the arc holds the late-derated delay. The top
  then derates the arc again: by 0.95 for hold (about 0.998 of the
  nominal delay, where a flat early path has 0.95) and by 1.05 for setup
  (1.10, where a flat late path has 1.05).
- Where several registers reach an output, the arc is the longest path.
  ``rs_valid`` is launched from ``u_port.rs_valid_q`` for hold and from
  ``u_port.st`` for setup.

Each of the tile's 72 output bits, timed alone in the tile's FF setup
(rise and fall, 144 arcs)::

    rs_last  fall: late max 279.0 ps, nominal max 265.7, nominal min 251.6, early min 239.0
    rs_valid fall: late max 307.9 ps, nominal max 293.3, nominal min 257.1, early min 244.3
    late max less early min: 37.6 ps (scan_out[2] rise) to 63.6 ps (rs_valid fall), 40.0 ps on average

A hold view for the top
-----------------------

A copy of the FF view whose 144 clock-to-output tables were each lowered by
that pin's late maximum less its nominal minimum (so that the top's early
derate gives the early minimum) was read in place of the FF view, with the
top's sign-off setup and parasitics otherwise unchanged::

    18 hold endpoints under 0 at FF, worst -13.2 ps (g_col[3].u_col.drain_last[1]),
    then u_pass_west.stored[287]/SI -5.1, g_col[5].u_col.drain_last[0] -4.5,
    g_col[3].u_col.drain_last[0] -4.0, and 14 queue entries and drain flags
    of the columns at -2.4 to -0.1 ps

This reading is 5.7 ps worse than flat timing on the worst endpoint, and
flat timing finds only that one under 0; the probe did not separate where
the difference lies. The top's sign-off, run on the views of record, sees
none of these 18.

What it needs
-------------

The tile's views should be written with the derates taken out (the top
applies its own), and the FF view, which the top's hold repair and sign-off
read at the fast corner, from the shortest path of each output. The top's
clock trees and hold repair then run again on those views, which is a
rebuild from the top's tree stage. Not done here; ``flat_timing`` in
``signoff/pending`` names it. The same derate doubling makes the top's
setup through the tile's outputs about 5% of the arc more pessimistic
than flat timing; that was not measured at SS.
