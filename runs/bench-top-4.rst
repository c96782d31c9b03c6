bench-top-4: four new bench tests on the RTL before and after its mends
=========================================================================

Four tests were added to the block testbench, each written from the
interface and the specification, and run by name on two builds of the same
bench (Verilator, ``tb/msm_tb.sv`` of ``353d389``): one with the top's RTL
of ``3fc3574`` (``top_grid``, ``top_collect``, ``top_seq`` and ``top_csr``
before the mends), one with the mended RTL. Sign-off's bench runs the four
together as one entry (``+test=prolong_x,pass_rate,status_done,axi_reset``),
since it allows twelve runs and eleven were taken.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL before the mends
     - Mended RTL
   * - ``prolong_x``
     - fails in 1.1 s: prolongation along x of 130 x 2 x 1 from word 0 to
       word 1024, 130 of 1024 words differ; word 1154 (word 0 of line 1)
       holds old data
     - passes in 2.9 s: 130 x 2 x 1, 254 x 2 x 2 and a restriction of
       252 x 2 x 2 read back word for word
   * - ``pass_rate``
     - fails in 2.4 s: 9.364 pairs a cycle at p = 1 on 12 tiles, below 99%
       of 11.825
     - passes in 6.0 s: 11.810 at p = 1 and 11.993 at p = 2 (against 11.825
       and 12.000), records bit-exact
   * - ``status_done``
     - fails in 0.6 s: STATUS reads 0x00000000, BUSY clear without DONE,
       in a read 2 ``clk`` cycles after the edge that took the last readout
       beat
     - passes in 0.9 s over the 24 offsets
   * - ``axi_reset``
     - fails in 0.1 s: the read of ``ID`` taken at edge 4 returns 0 with
       OKAY, ``rst_n`` first sampled low at edge 2 and high at edge 10
     - passes in 0.4 s: ``ID`` read back at every one of the 16 offsets, the
       write taken ahead of the reset 15 times (read back 0) and after it
       once (read back 7)

Sign-off's bench on the mended RTL (``signoff run --only
lock,design,bench``, 3 threads, 1,986 s) passes all 16 items, with
``bench_pairs_per_cycle`` 10.956 and ``bench_cycles`` 29,275 (29,276
before).

The mends, one commit each: the grid engine's and the collector's x line
steps and their "line E further on" sums are 8 bits wide, so lines of 128
to 254 words step correctly; the sequencer's neighbor limit covers the
five-cycle turnover of a queue slot (five at p = 1, three at p = 2, two
above), the cycle that moves to the next cell reads that cell's first atom,
and the neighbor-available flag follows the pointer that the last home load
sets; ``STATUS`` reads DONE in the cycle in which BUSY falls; and the
register map takes the hub's reset two ``clk`` cycles later, so a transfer
taken at the first ``axi_clk`` edge after the pin register falls acts
before it. The rates on 16 tiles, from a probe bench of the mend that is
not committed: 15.67 at p = 1 and 15.99 at p = 2 (the formula's 15.69 and
16.0; each pass also spends one cycle on its PASS_END).

Weaknesses of the tests: a lost write and a write that acted and was then
cleared both read back 0, so ``axi_reset`` sees a reset-time loss only
through the read; ``pass_rate`` runs on the tile count that ``TILE_EN``
resets to and at p = 1 and 2 only; ``prolong_x`` checks lines along x;
``status_done`` covers DONE around a readout only. In sign-off's single
entry the first failing test hides those after it.
