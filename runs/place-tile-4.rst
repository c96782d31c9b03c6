Placement of the current tile RTL
=================================

The tile RTL of ``a96cea1`` (radix-4 Booth products of ``2d5766d``, with
``tile_add`` and ``tile_csa`` now in the file list) was built in the main tree
with ``make place-tile abstract-tile``, then ``make checks-tile`` and ``make
early-tile``, on six threads. Synthesis took 77 s (0.18 GB), the floorplan
58 s (0.88 GB).

Synthesis gives 35,677 cells and 5,034 um2 with 5.7% SLVT, and the
floorplan a core of 82.512 x 115.560 um from 5,507 um2 after the scan swap.

Legalization after repair
-------------------------

The first placement (409 s, 0.89 GB) repaired every endpoint, and detailed
placement then cost 8.5 ps::

    [INFO RSZ-0094] Found 1613 endpoints with setup violations.
    final |  2 |  861 |  68 |  7 | 16 | +0.1% | 0.006 | 0.0 | 0.0 | 0 | u_force.fd_sum12\[71\]$_DFF_P_/D
    worst slack max -8.54
    tns max -244.53

A second ``repair_timing`` and detailed placement now follow the first
legalization. The second repair found 126 endpoints and fixed them with 35
buffers and 39 resized cells, and the second legalization kept them (356 s,
0.90 GB in all)::

    [INFO RSZ-0094] Found 126 endpoints with setup violations.
    final |  0 |   39 |  35 |  1 |  5 | +0.1% | 0.051 | 0.0 | 0.0 | 0 | u_accum.acc\[825\]$_DFF_P_/D
    worst slack max 0.82
    tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner
     - One legalization
     - Repair and legalize again
   * - WNS
     - -8.5 ps
     - +0.8 ps
   * - TNS
     - -245 ps (95 endpoints)
     - 0
   * - hold (ideal clocks, no repair yet)
     - +18.4 ps
     - +18.3 ps
   * - worst input port path
     - +15.4 ps
     - +15.4 ps
   * - worst output port path
     - +45.4 ps
     - +45.4 ps
   * - utilization
     - 60.4%
     - 60.4%
   * - cells
     - 37,278
     - 37,314
   * - SLVT
     - 3.9%
     - 4.0%

Worst slack per unit after the second run: ``tile_force`` +0.8 ps,
``tile_accum`` +1.1, ``tile_pair`` +1.8, ``tile_poly`` +3.2, ``tile_grid``
+12.8, ``tile_port`` +15.4, ``tile_home`` +65.9 and ``tile_ctrl`` +186.3.
``runs/place-tile.png`` is its layout.

Checks and views
----------------

Every project check passed: utilization 58.2% after the scan swap and 60.4%
placed, SLVT 4.0%, 99.8% of the 6,480 flops behind clock gates, four complete
chains, pins on the south edge on M5, nothing above M6. The early sign-off
gave SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and
exceptions passing. The abstract wrote ``msm_tile.lef`` (84.240 x 117.720 um)
and ``msm_tile_SS.lib``, ``_TT.lib`` and ``_FF.lib`` into ``build/msm_tile/``
in 61 s.

Not yet judged: slack with a clock tree and extracted parasitics, hold
repair, and the fast corner, which the later stages bring.
