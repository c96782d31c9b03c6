tile-survivors-1: the top's five mutant survivors of top-mutants-1 against the tile testbench
==============================================================================================

Each of the five mutants that survived the block testbench in
``top-mutants-1`` (3, 26, 98, 103 and 105 of the top's draw) was written by
hand into a copy of the tile RTL at ``d61acc0``, and the tile testbench
(``tb/tile/tile_tb.sv`` with ``tests/cases/tile``, built as
``tb/tile/run.sh`` builds it: Verilator, 3 build jobs) ran on each copy and
on an unchanged copy. The copies and their logs were throwaway and are not
kept.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in the copy
     - Result
   * - none
     - ``rtl/`` as committed
     - ``BENCH PASS``
   * - 3
     - ``tile_ctrl.sv``: ``grid_pop = grid_out_valid & ~st & credit_ok``,
       whatever ``drain_ready`` says
     - ``BENCH FAIL watchdog at operation 2207, 108 of 145 words (round 0,
       cycle 60010)``
   * - 26
     - ``tile_grid.sv``: FIFO entry 1 loads ``last`` as 1 at every write
       (the mutant holds it at 1; the two differ only before the first
       write, which nothing reads)
     - ``BENCH FAIL word 30 of kind 1: last 1 ..., expected last 0 ...
       (round 0, cycle 2354)``
   * - 98
     - ``tile_ctrl.sv``: ``shift_we = ~take & ...``
     - ``BENCH FAIL word 0 of kind 0: ... (round 0, cycle 335)``
   * - 103
     - ``tile_ctrl.sv``: ``table_we[i] = ~take & ...``
     - ``BENCH FAIL word 0 of kind 0: ... (round 0, cycle 335)``
   * - 105
     - ``tile_ctrl.sv``: the ``!drain_ready`` term of ``empty_pending``'s
       clear held at 0
     - ``BENCH FAIL word of kind 2, data 0000000000000000, when none of that
       kind is expected (round 0, cycle 559)``

The tile testbench catches all five at the tile's ports. The hand-written
changes follow the sign-off command's descriptions of the mutants; they are
not the command's own mutated netlists.
