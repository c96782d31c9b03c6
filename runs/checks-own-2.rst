checks-own-2: reset on the final tile, and the tile's power runs
================================================================

``make reset-check`` now also simulates the final netlists of both levels
(``tile-final`` and ``top-final``). It ran on the tile's final netlist of
``eco-tile-1`` and its synthesized netlist, on one thread::

    reset_check: tile-rtl-on: FAIL, Icarus did not compile it
    reset_check: tile-netlist-on: PASS in 16 s
    reset_check: tile-rtl-off: FAIL, Icarus did not compile it
    reset_check: tile-netlist-off: PASS in 19 s
    reset_check: top-rtl: FAIL, Icarus did not compile it
    reset_check: top-tile-netlist: PASS in 178 s
    reset_check: tile-final: PASS in 22 s
    reset_check: top-final: FAIL, missing file build/msm_top/final.v

Every control output of the final tile is known after reset. The three runs
with the tile's RTL still fail in Icarus on whole-array assignments, as in
``checks-own-1``, and the top has no final netlist yet, which the new run
reports as a miss.

The tile's idle and quarter-load power came from ``signoff run --only
power`` with ``power_run`` set to each, on the same final layout as
``signoff-tile-4``, on three threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Window of the bench
     - Tile power
   * - workload (``signoff-tile-4``)
     - 262.7 to 26,288.6 ns
     - 9.14 mW
   * - idle
     - 269.8 to 7,398.7 ns
     - 0.72 mW
   * - quarter load
     - 262.7 to 17,006.6 ns
     - 9.19 mW

In the quarter-load run this tile is one of the three that work, so it
draws about its full power. The ratios need the top's runs as well and
were not computed.
