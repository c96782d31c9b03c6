signoff-tile-2: full sign-off run of the tile after the ECO
==========================================================

``signoff run signoff/msm_tile.toml -j 8`` on the layout that ``final-tile``
wrote from the first ECO database (``eco-tile-1``), func and shift modes, in
46 min::

    SIGNOFF FAIL msm_tile (not signed off): 20 passed; failed: mutants, gatesim,
      routing, drc, lvs, slack, record; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults

Passed: lock, design, size, structure, placement, equiv, rtl, bench,
coverage (100% of lines and branches of the tile), crossings, grid, ir
(0.30%, 2.1 mV, with ideal supplies at the tile's M6 pins), power (9.14 mW
over the sustained workload, of it 1.98 mW clock and 0.04 mW leakage),
parasitics, corners, electrical, clocks, constrained, sdc and exceptions.

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Cause
   * - slack
     - setup/func/SS -0.8 ps, ``bc_cmd[2]`` to the broadcast port gate's
       enable; hold +2.7 ps at FF
     - the one path that the Vt swaps could not speed up (``eco-tile-1``)
   * - routing, drc, lvs
     - 15,117 M2 minimum-area and 2,709 corner-spacing markers, 12,865
       ``V1.M2.EN.2`` and 801 corner-spacing markers in the deck, two M2
       shapes of the database missing from the GDS
     - the ECO wrote its database after extraction, which drops the
       router's patches; the run on the routed layout before the ECO
       (``signoff-tile-1``) passed routing and lvs
   * - gatesim
     - ``test=grid`` on the synthesized and on the final netlist, from all
       three seeds: a result beat that matches no expected record at cycle
       7,221
     - the case read grid words that nothing had written, which the
       gate-level runs fill at random (``gatesim-tile-1``)
   * - mutants
     - 25 of 30 over all tile logic (83.3%, bar 85%); control 95%
     - survivors in ``tile_pair`` (a cutoff register bit), ``tile_ctrl``
       (the take term), ``tile_grid`` (window setup, a stage gate's
       enable), ``tile_port`` (the reset term of the broadcast gate's
       enable) and ``tile_force`` (a stage gate's enable); each wants a
       better test
   * - record
     - no row for ``msm_tile`` in ``runs/signoff.csv``
     - no run has been recorded with ``--record`` yet

The routing, drc and lvs misses are answered by applying the ECO's swaps in a
session that does not extract (``eco-tile-1``); a short run of those checks
on the new layout is ``signoff-tile-3``.
