bench-top-2: the top's mutant survivors
=======================================

On ``1db9c2a`` the top's mutation check left five survivors, all in tile
copies. We ran ``signoff run -j 3 signoff/msm_top.toml --only
lock,design,bench,mutants`` (33 minutes)::

    PASS  bench        15 of 15 items passed, 889 s
    PASS  mutants      2 of 2 items passed, 1988 s
            note: survivor 3 (all): rtl/tile_ctrl.sv:139: g_tile[4].u_tile.u_ctrl.drain_ready stuck at 0 ...
            note: survivor 26 (all): rtl/tile_grid.sv:557: g_tile[1].u_tile.u_grid.g_fifo[1].last stuck at 1
            note: survivor 98 (control): rtl/tile_ctrl.sv:108: g_tile[2].u_tile.u_ctrl.take inverted ... shift_we
            note: survivor 103 (control): rtl/tile_ctrl.sv:102: g_tile[8].u_tile.u_ctrl.take inverted ... table_we
            note: survivor 105 (control): rtl/tile_ctrl.sv:232: '!drain_ready' stuck at 0, ... empty_pending

Mutants 26 and 105 both make a tile send ``rs_last`` too early, so the
sequencer takes the tile as finished while it still has words to send. No run
had a tile that was the last one open at that moment. ``73941c3`` adds a
second phase to the empty case: tile 3 alone, after its EMPTY answer, runs
four passes of four home atoms while ``res_ready`` is held low for 600
cycles, so its drain waits for credits and the next PASS_END must wait for it.
``bd52058`` adds a restriction along z on each tile alone to ``test=grid``,
each followed at once by a readout of its last two words. A monitor bound to
the sequencer (not kept) showed that this pass leaves the engine idle and the
collector empty for one or two cycles after the tile's first words and before
its last, on every tile. Of the shapes we tried on mutant 26, passes of a
single line (restrictions along x, y and z, a prolongation along z) did not
catch it, and restrictions of two to eight lines of four to eight words
along x, y or z did.

The other three need sequences that the sequencer does not send: a command in
the cycle right after a TABLE or CONFIG command, or a force drain that meets a
waiting grid word. The same monitor, run once on every test, saw neither. The
reasons are in *Fussen-MSM verification*, section "Mutation".

We stopped the first run of the new bench in its C++ compile. A task
variable that the empty run's forked process kept alive stopped Verilator
from flattening ``msm_tb``, and its largest file had compiled at ``-O1`` for
over half an hour. ``dc50aec`` keeps the flag in the module, and the build is
as fast as before. The next attempt failed at once, because a comment line
that began with the word Verilator was read as a pragma
(``%Error-BADVLTPRAGMA``), and the comment was reworded.

``signoff run -j 3 signoff/msm_top.toml --only
lock,design,bench,coverage,mutants`` on ``dc50aec``, the same draw (40
minutes)::

    PASS  bench        15 of 15 items passed, 1459 s
    PASS  coverage     3 of 3 items passed, 1545 s
    PASS  mutants      2 of 2 items passed, 2392 s
            note: survivor 3 (all): ...
            note: survivor 98 (control): ...
            note: survivor 103 (control): ...

In ``mutants/mutants.csv`` mutant 26 is caught by ``test=grid`` and 105 by
``test=empty``::

    BENCH FAIL result beat ff9e700100000178e785e886bd2139cd matches nothing in this segment ...
    BENCH FAIL result beat 430000005eaaffffffa2250000006cf8 matches nothing in this segment;
      next record of tile 3 4300000015bfffffffeb9affffff4faa (line 4) ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``1db9c2a``
     - ``dc50aec``
   * - Mutants, all
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - Mutants, control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - Lines, branches
     - not run
     - 99.75%, 98.8%
   * - Bench runs, wall time in all
     - 24.4 s
     - 32.8 s
   * - ``test=grid``, ``test=empty``, simulated
     - 13 us, 2 us
     - 15 us, 2 us

The machine was busier during the second run, and ``test=mode``, which did
not change, went from 0.14 to 0.51 s. Run one after the other from the two
builds, ``test=grid`` took 2.9 and 3.4 s before and 3.5 and 3.6 s after, and
``test=empty`` 0.7 and 0.8 s after. The hold flag of the empty run was also
seen to fail once, with the hold cut to one cycle (``BENCH FAIL no result
beat waited while tile 3 ran alone``). The tile's sign-off, which runs the
same block testbench, was not run again.
