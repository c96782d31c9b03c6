bench-top-5: the cost of a mask change, checked at the ports
============================================================

One change of ``rtl/top_seq.sv`` passed every bench run::

    old: if (rebuild_index == 5'(NUM_TILES - 1)) begin
    new: if (rebuild_index == 5'(NUM_TILES - 0)) begin

It ends the rank table's rebuild one cycle late, so every descriptor behind
a change of ``TILE_EN`` starts a cycle later, and in that cycle the sequencer
reads ``tile_en`` one bit past its width. Results stay bit-exact, and no run
timed a mask change. *Fussen-MSM top*, section "Short-range passes", now
gives the exact cost: a descriptor that meets a change with the block idle
starts ``NUM_TILES + 3`` cycles later than under the mask in use.

The new test ``mask_cost`` writes four grid words and reads them out from the
idle block, right after ``TILE_EN`` changes from all tiles to tiles 0, 1 and
6 and again under that mask, then the same after the change back. Each
readout must return its words, and ``BUSY_CYCLES`` after the change must
exceed the repeat's by exactly ``NUM_TILES + 3``. It joins the combined
run, so the bench keeps twelve runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``BUSY_CYCLES`` after the change, and again
     - Bench
   * - as committed
     - 23 and 8 in both directions
     - 16 of 16 items pass
   * - with the change above, in a scratch copy
     - 24 and 8 on the first change
     - fails in the combined run

The failing run printed::

    BENCH FAIL the readout under TILE_EN 00000043 right after the change keeps BUSY 24 cycles, 16 more than under the same mask, not NUM_TILES + 3 = 15 (cycle 19547, 17376.849 ns)

Both ran ``signoff run signoff/msm_top.toml --only design,bench`` on 4
threads (187 s and 197 s, mostly the Verilator build). On the RTL the
twelve runs took 28.7 s of simulation, the combined run 4.3 s.
The CI trial ``ci-6`` (``.ci/run`` on a clean clone of ``83cb98a`` with an
empty HOME, beside the top's CTS, 8 of 8 steps passed in 813 s) ran the
bench, coverage and mutants on it::

    PASS  bench        16 of 16 items passed, 193 s
    PASS  coverage     3 of 3 items passed, 271 s
    PASS  mutants      2 of 2 items passed, 810 s

Coverage is 99.75% of lines (2,010 of 2,015) and 98.69% of branches (755 of
765). The draw catches 96.7% and 90% of mutants, as before. The change above
is not in the draw, and its three survivors are the tile's own: ``drain_ready``
stuck at 0 in ``tile_ctrl.sv`` line 139, and ``take`` inverted in the
configuration and table write enables at lines 108 and 102.
