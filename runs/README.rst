Runs
====

``runs.csv`` holds one row for each run that decided something, with the
stage it reached and its figures, and each row names its record. Slack is at
the slow corner. Before the clock tree the clocks are ideal, and at synthesis
there are no wires either. Hold, overflow and DRC are left empty until the
stage that measures them. Utilization is the placed cell area over the core,
and the SLVT share counts the level's netlist at that stage. Run times and
memory are those of the stage alone; each record gives its thread count.

.. list-table::
   :header-rows: 1

   * - Record
     - What it decided
   * - ``synth-tile-1.rst``
     - cell count per unit of the first tile RTL, and the RTL stages that miss
       889 ps
   * - ``place-tile-1.rst``
     - the first placement of the tile, which repair could not close
   * - ``place-tile-2.rst``
     - placement of the re-pipelined tile, the port-budget split, and the
       scan pins moved to the chain ends
   * - ``place-tile-4.rst``
     - placement of the current RTL, closed at the slow corner by a second
       repair after legalization
   * - ``ci-flow-1.rst``
     - the CI flow of the tile through global placement, and its run time
   * - ``top-synth-1.rst``
     - the top's synthesis against the tile's port view, its cell count, and
       the early sign-off of the top's constraints
   * - ``checks-fail.rst``
     - each project check, each flow stop and each changed reset checker of
       the testbench, seen to fail on a bad input
   * - ``place-tile-6.rst``, ``place-tile-7.rst``
     - setup repair with the scan enable free, then held
   * - ``cts-tile-1.rst``
     - the tile's clock tree: slew, padding, the port-fed gates and repair
   * - ``route-tile-1.rst``
     - the tile routed, extracted and streamed, and its timing at each corner
   * - ``eco-tile-1.rst``
     - Vt swaps on the routed tile, and why the ECO no longer extracts the
       database that it writes
   * - ``signoff-tile-1.rst``, ``signoff-tile-2.rst``, ``signoff-tile-3.rst``
     - the tile's sign-off runs before and after the ECO
   * - ``signoff-tile-4.rst``
     - the full recorded sign-off run of the final tile, which leaves slack
       and mutants open
   * - ``gatesim-tile-1.rst``
     - why ``test=grid`` failed only at gate level, and the grid case that
       reads only written words
   * - ``synth-top-2.rst``
     - the pipelined top RTL in synthesis
   * - ``place-top-5.rst``
     - setup at the top timed with the scan enable held
   * - ``place-top-8.rst``, ``place-top-9.rst``
     - the pipelined top placed, and the scan ports moved below the chain
       ends
   * - ``place-top-10.rst``
     - the top placed against the routed tile's views
   * - ``cts-top-1.rst``, ``cts-top-2.rst``
     - the top's clock trees: SRAM clock pins, the axi_clk delay, padding and
       the port registers
   * - ``cts-top-4.rst``
     - the top's subtrees balanced to the mean
   * - ``checks-own-2.rst``
     - the reset check on the final tile, and the tile's idle and
       quarter-load power
   * - ``cts-top-5.rst``
     - the balanced tree on the routable placement, and why repair moved it
   * - ``groute-top-4.rst``, ``place-top-11.rst``
     - the pass-through arrays and the hub's packing as the cause of the
       overflow, and the placement that routes globally without it
   * - ``groute-top-5.rst``
     - the overflow that the tree and its repair bring back to the west
       pass-through window
   * - ``groute-top-3.rst``
     - global route after the top's tree, and the overflow in the pass
       channel
   * - ``signoff-top-1.rst``, ``signoff-top-2.rst``
     - the top's sign-off checks in parts, then its first complete recorded
       run
   * - ``ir-top-3.rst``
     - the project's IR run against sign-off's, the pass channel's grid, and
       the M3 pitch that the detailed placer allows
   * - ``eco-route-top-1.rst``
     - why the top's repairs run at global route rather than on the routed
       layout, and the clock branch behind the late pass-through registers
   * - ``clean-tile-1.rst``
     - the tile rebuilt from a clean clone, and its sign-off
   * - ``groute-top-9.rst``
     - the top rebuilt on the new grid and floorplan to global route
   * - ``cts-top-14.rst``
     - a clock branch of their own for the pass-through registers, and the
       tree's slew at clock gates, SRAM pins and long-wire repeaters
   * - ``droute-top-3.rst``
     - the top routed without a violation on the new grid and floorplan,
       its Vt-swap ECO and its sign-off run (``signoff-top-3``), with power,
       IR and levels again with the tile's run
   * - ``clean-2.rst``
     - ``make signoff`` from a clean clone, on the flow of ``bca2fbf``
   * - ``checks-own-5.rst``
     - flat timing on the final top of ``eco-top-2``
   * - ``eco-tile-3.rst``
     - the hold step in the routed ECO, on the clean tile, with its views
       unchanged
   * - ``signoff-tile-7.rst``
     - the clean tile's full sign-off after the hold step
   * - ``clean-3.rst``
     - the clean clone carried on to the top's global route, and its
       detailed route killed for memory
   * - ``groute-top-10.rst``
     - hold cells trimmed and hold pads on the short branch at the top's
       global route, and why the input-port paths stay tight
   * - ``bench-top-2.rst``
     - runs for the top's mutant survivors 26 and 105, and why 3, 98 and 103
       stay
   * - ``bench-top-3.rst``
     - the testbench's core-reset checkers after the pin register, with
       coverage, mutants and the four-state reset check on that RTL
   * - ``clean-4.rst``
     - ``make signoff`` from a clean clone through the top's detailed
       route, ECO, GDS and views, both sign-off runs (the tile passes, the
       top fails on slack and slew) and the own checks; picture
       ``final-top-3.png``
   * - ``tile-survivors-1.rst``
     - the top's five mutant survivors, written by hand into the tile RTL,
       each caught by the tile testbench
   * - ``flat-timing-1.rst``
     - the top's port budgets in flat timing counted over the top's
       registers, as at its sign-off, and the misses across the tile edge
       that remain
   * - ``grid-rate-1.rst``
     - the steady grid read rate on long passes against the
       specification's table, and what paces the reads
   * - ``cell-count-1.rst``
     - the placed cells of both levels by class and unit
   * - ``power-table-1.rst``
     - full-load, idle and quarter-load power of both levels in one table
   * - ``ci-2.rst``
     - CI in four lanes of pinned threads, and what sets its time
   * - ``est-extract-1.rst``
     - the step from global-route estimates to extracted parasitics on
       every top net and endpoint, and the repair margins taken from it
   * - ``eco-hold-1.rst``
     - hold cells inserted on the routed top, which need a second full
       detailed route
   * - ``tree-exp-1.rst``
     - buffer spacing in the top's clock tree against its latency and slew
   * - ``groute-top-11.rst``
     - the top rebuilt to global route on the fixes of ``signoff-top-4``,
       why it was not routed, and the tile clock buffers after it;
       picture ``groute-top-11.png``
   * - ``groute-top-12.rst``
     - the top to global route with the tile clock buffers and the pin
       register on the spine, why it was not routed, and the causes read
       in its paths
   * - ``tile-views-1.rst``
     - the tile's views from its global route against its final views, and
       the LEF covers that make the two LEF files one
   * - ``clean-6.rst``
     - ``make signoff`` in two lanes from an empty clone, to the top's
       global route: the timeline, the tile's sign-off, and how far the
       run is from six hours
   * - ``shift-repair-1.rst``
     - the shift-mode repair at the top's CTS, why its hold repair sees
       only the paths from ``scan_en``, and the enable's chain
   * - ``bench-top-4.rst``
     - four bench tests on the RTL before and after its four mends
   * - ``gate-clones-1.rst``
     - clock gates cloned by location at the top's tree, against the same
       placement without, and the register block's flags on the spine
   * - ``clean-7.rst``
     - the rebuild of both levels with the four mends: timeline, the tile's
       sign-off, the top to global route, routed as it stood, its ECO,
       sign-off and power runs; picture ``final-top-4.png``
   * - ``checks-own-7.rst``
     - the own checks and flat timing on the final layouts of ``clean-7``
   * - ``groute-top-13.rst``
     - the rebuild's top to global route with the clock gate clones, and
       why it was not routed; picture ``groute-top-13.png``
   * - ``grid-rate-2.rst``
     - the steady grid read rate on the current RTL, with the shapes named
       and the lines of a group sharing a bank along y
   * - ``chain-ends-1.rst``
     - the top's chains begun and ended on top flops, and hold pads held to
       one a shared pin a round, judged at placement, CTS and global route
   * - ``gclose-1.rst``
     - a closing setup, hold and slew repair on a new global route before
       the top's detailed route, its buffer removal turned off
   * - ``tb-build-1.rst``
     - the bench's C++ split by test, so that a bench build takes minutes,
       and the CI time after it (``ci-3``)
   * - ``signoff-top-7.rst``
     - the top of ``gclose-5`` routed, its ECO, the top signed off beside
       the tile's run, the own checks and flat timing; picture
       ``final-top-5.png``
   * - ``view-arcs-1.rst``
     - why flat timing misses a hold path that the top's sign-off passed:
       the tile's clock-to-output arcs from the longest path; views with the
       shortest path at TT and FF, and the top signed off on them
       (``signoff-top-8``)
   * - ``bench-top-5.rst``
     - the bench test of a mask change's exact cost, and the one-line fault
       of the sequencer's rank table that it catches
   * - ``ir-top-4.rst``
     - the ``east_out`` buffers packed at their pins as the cause of the
       top's worst static IR drop, and their move beside their flops
