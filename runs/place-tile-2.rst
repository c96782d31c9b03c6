Placement of the re-pipelined tile
==================================

The tile RTL of ``2b15ea1`` ("Close the tile's stages at 889 ps with explicit
adders and trees") was run through synthesis, floorplan, placement, the
abstract and the early sign-off, on six threads. Its file list in
``designs/msm_tile.json`` does not yet name ``rtl/tile_add.sv`` and
``rtl/tile_csa.sv``, which the commit adds, so ``make synth-tile`` stops on
``unknown module 'tile_add'``. The run used a copy of the list with the two
files added.

Synthesis
---------

41,305 cells and 5,464 um2 (6,347 flops, 73 clock gates, 7.3% SLVT) in 78 s.
With ideal clocks and no wires the worst slack is -188 ps. The accumulator
still fails at 952 of its 968 endpoints, by 153 ps at most (23 cells deep,
from ``u_force.hit13[7]`` to ``u_accum.acc[149]``); the grid (-188 ps, 33
endpoints), pair (-166 ps, 16), force (-98 ps, 51) and poly (-87 ps, 4) units
miss by less. Placement repair closes all of these to within 10 ps.

.. list-table:: Cells per unit
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Flops
     - Clock gates
   * - ``tile_port``
     - 469
     - 77
     - 219
     - 3
   * - ``tile_ctrl``
     - 472
     - 50
     - 33
     - 1
   * - ``tile_home``
     - 1,693
     - 266
     - 646
     - 10
   * - ``tile_pair``
     - 6,134
     - 780
     - 645
     - 7
   * - ``tile_poly``
     - 7,294
     - 1,010
     - 1,401
     - 22
   * - ``tile_force``
     - 14,295
     - 1,730
     - 1,014
     - 10
   * - ``tile_accum``
     - 3,661
     - 584
     - 968
     - 9
   * - ``tile_grid``
     - 7,284
     - 972
     - 1,421
     - 11

Floorplan and placement
-----------------------

The core came out at 85.536 x 119.880 um from 5,926 um2 of cells after the
scan swap (58.2% with the taps). Placement took 573 s at 0.97 GB::

    [INFO RSZ-0094] Found 1286 endpoints with setup violations.
       0* | ... | -237.099 |  -63269.4 | -200834.3 | 1286 | u_grid.sum_a2\[34\]$_DFF_P_/D
    final | ... |   -6.449 |     -77.7 |     -73.4 |   27 | u_force.gq_sum10\[9\]$_DFF_P_/D
    worst slack max -14.32
    tns max -383.56

The tile's own port paths met, but two of them used nearly all of the tile's
300 ps: ``bc_cmd[2]`` to ``u_port.bc_valid_q`` (+24 ps; six cells of command
decode sit in front of that port register) and the last flop of chain 0 to
``scan_out[0]`` (+0.8 ps). The scan outputs stood at the east end of the
edge, so chain 0 ended some 60 um from its pin, and the port buffer drove
that wire. Each chain's scan pins moved to the ends of its own quarter of
the edge, where the stitch starts and ends it, and the floorplan and
placement ran again (588 s, 0.95 GB).

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner
     - Scan pins at the ends of the edge
     - Scan pins at the chain ends
   * - WNS
     - -14.3 ps
     - -9.7 ps
   * - TNS
     - -384 ps
     - -1,252 ps
   * - hold (ideal clocks, no repair yet)
     - +20.2 ps
     - +16.8 ps
   * - worst output port path
     - +0.8 ps (``scan_out[0]``)
     - +59.8 ps (``rs_valid``)
   * - worst input port path
     - +23.7 ps
     - +25.2 ps
   * - utilization
     - 62.7%
     - 62.9%
   * - cells
     - 46,003
     - 46,227
   * - SLVT
     - 11.3%
     - 6.6%

The target for this stage, a WNS no worse than -45 ps, is met in both. The
second run's larger TNS is spread over 252 endpoints within 10 ps, mostly in
the accumulator (144), which the stage after the clock tree repairs again.
Both runs had four complete chains (1,586 and three of 1,587 flops), 99.8% of
the flops behind clock gates (the ten ungated ones are the port registers of
the valids, stall, reset and tile enable, and the credit counter), and passed every project
check.

The early sign-off on the first run's database gave SIGNOFF PARTIAL with
placement (taps), sdc, constrained and exceptions passing (2 minutes). A
first attempt while another placement used the machine timed out in the
shift mode's audit, so ``signoff/msm_tile.toml`` sets ``patience = 2``. The
abstract wrote the LEF (87.264 x 122.040 um) and the three Liberty views in
67 s.
