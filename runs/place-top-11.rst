place-top-11: pass-through flops spread, routability-driven placement
=====================================================================

Three changes against ``place-top-10``, each from the congestion of
``groute-top-4``:

* the floorplan gives each pass-through flop twice its width in its row
  (``pass_flop_pitch``), so that the west array covers about 19 um of its
  21.6 um window at half density instead of 10 um at full density;
* global placement is routability-driven as well as timing-driven, so that
  the hub's multiplexers beside the SRAM pins spread out;
* ``chains.tcl`` keeps ``scan_en``'s track when it moves the chain ports,
  which ends the pin collision that stopped ``groute-top-4``.

Placement took 1,516 s and 3.7 GB on eight threads::

    [INFO RSZ-0094] Found 302 endpoints with setup violations.
    worst slack max -13.54
    tns max -13.90

Only ``scan_out[7]`` misses by more than a picosecond, behind the tile's
clock-to-output as before. The first pass of global routing on the placed
database (no clock tree, four threads) left 4,396 overflow, nearly all in
gcells of no capacity over the tiles, on scan nets that cross them. Its
extra iterations removed all of it in 4 min::

    M2   779928   275177   35.28%   0 / 0 / 0
    M3  1394879   314346   22.54%   0 / 0 / 0
    M4  1174203   467679   39.83%   0 / 0 / 0
    M5  1257408   168664   13.41%   0 / 0 / 0
    M6  1078628   271347   25.16%   0 / 0 / 0
    M7   971080    96435    9.93%   0 / 0 / 0
    Total 6656126 1593648  23.94%   0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 1039813 um

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-top-10``
     - ``place-top-11``
   * - WNS, TNS at SS (ideal clocks)
     - -13.6 ps, -16 ps
     - -13.5 ps, -14 ps
   * - first-pass overflow
     - 14,844 (after the tree)
     - 4,396 (placed, no tree)
   * - overflow after the extra iterations
     - not reached in 40 min
     - 0 in 4 min
   * - global placement time
     - 1,080 s
     - 1,516 s
