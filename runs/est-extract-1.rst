est-extract-1: global-route estimates against the extracted top
===============================================================

The top's repair at global route works on estimated parasitics, and its
margins have to cover the step to the extracted layout. This run measured
that step on every net and endpoint of the clean rebuild (``clean-4``):
``groute.odb`` of ``groute-top-10`` with ``estimate_parasitics
-global_routing`` against ``route.odb`` with the ECO's own extraction
(``eco.spef``, before the Vt swaps) and against ``final.odb`` with sign-off's
SS SPEF. ``scripts/parasitic_delta.tcl`` writes the tables of one session
with the flow's own set-up (SS and FF, the tile and SRAM views, scan enable
held for setup and free for hold), and ``scripts/parasitic_delta.py`` pairs
them. All 64,407 top nets were swept; the nets inside the tiles were not.

Each session gives back the flow's own figures: setup -78.35 ps at the
estimate (``groute.log``), -64.42 ps on the routes (``eco.log``, before the
swaps) and -47.70 ps on the final layout (sign-off: -47.3 ps).

Slew
----

Worst sink slew at SS, extracted over estimated, on the 58,989 signal nets
driven by a standard cell (``compare_route.txt``)::

    all           n=58989 p50=0.973 p90=1.082 p99=1.415 p99.9=1.657 max=2.059
    0-20    um    n=48159 p50=0.967 p90=1.030 p99=1.114 max=1.759
    100-200 um    n=2885  p50=1.162 p90=1.495 p99=1.686 max=2.059

The nets that degrade are long single-load nets in the M6 and M7 buses
(crossbar data into the tiles, the pass-through stages, the broadcast),
driven by small buffers. The router kept their length and layers (routed
over guide length 1.003 at the median), but the extraction finds more
capacitance a micron than the estimate: 1.22 times on M6 and 1.36 times on M7
at the median, mostly coupling. Six nets were under 320 ps on the estimate
and over it extracted:

.. list-table::
   :header-rows: 1

   * - Net, worst load
     - Estimate (ps)
     - Extracted (ps)
     - Margin that repairs it
   * - ``scan_in[6]`` buffer into tile 8's ``scan_in[1]``
     - 235.7
     - 366.0
     - 26.4%
   * - ``g_col[5].u_col.xb_data[117]`` into tile 11
     - 226.9
     - 353.0
     - 29.1%
   * - ``xb_data[112]`` into tile 11
     - 293.9
     - 350.0
     - 8.2%
   * - ``xb_data[78]`` into tile 11
     - 307.0
     - 345.5
     - 4.1%
   * - ``tile_enable[1]`` (INVx1) into ``place15710``
     - 248.4
     - 334.9
     - 22.4%
   * - ``xb_data[114]`` into tile 11
     - 222.8
     - 329.7
     - 30.4%

The worst ratio among nets estimated at 200 ps or more is 1.556, so a margin
of 35% (1 - 1/1.556) repairs every one of them; replayed on these tables,
20% leaves 4 nets over, 30% one and 35% none. At 35% the estimate flags 309
nets for repair, against 31 at 20%. Five of the six end on a tile pin, which
the tile's Liberty view did not limit until the views of ``5790f9b``.

The stored ``groute.odb`` already held 10 pins over 320 ps on its own
estimate. Repeating ``repair_design -slew_margin 20`` on it in memory repaired
19 nets, so a step after the stage's last slew repair (the pass inputs'
spread, the legalization or the last incremental route) undid it.

Hold and setup
--------------

Hold at FF, routed against estimated, endpoints not fed from ``scan_en``::

    all                 n=32403 p50=-0.1 p10=-4.2 p1=-22.4 p0.1=-37.2 min=-63.5
    estimate <= 30 ps   n=14776 p10=-1.5 p1=-5.1 p0.1=-20.2 min=-22.8

D pins lost up to 10.7 ps at 1 in 100 and 22.1 ps at 1 in 1,000, scan inputs
4.3 and 11.8 ps. Of the 64 endpoints that lost more than 15 ps, 52 are in
``u_csr``: each ``pairs_high_held`` bit lost 21 to 22 ps, because the
launch clock arrived 35 ps earlier after extraction and the capture clock
only 19 ps earlier. That is sign-off's FF hold miss (``pairs_high_held[31]``,
+21.4 ps estimated, -1.1 ps extracted). A margin of 25 ps is the smallest at
which no functional endpoint fails after routing; 8,493 endpoints are under
it on the estimate, 5,496 of them scan inputs.

Setup at SS, endpoints within 50 ps of zero on the estimate: routed against
estimated p50 +5.9, p10 -18.0, p1 -44.2, worst -59.0 ps; after the Vt swaps
(final against estimated) p50 +15.5, p1 -23.7, worst -41.6 ps.

Capacitance, extracted over estimated: p50 0.934, p90 1.084, p99 1.306; over
100 um p50 1.083, p99 1.475.

What the flow takes from it
---------------------------

``flow/msm_top/groute.tcl`` now repairs slew with a 35% margin, once more on
the final routes of the stage, setup with a 15 ps margin, hold with 15 ps
and D pins to 25 ps. Not measured: the nets inside the tiles, TT, and the
cause of the ``scan_in[6]`` net's rise (capacitance +23%, resistance -13%,
yet 76 to 118 ps of wire delay).
