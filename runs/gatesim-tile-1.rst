gatesim-tile-1: test=grid at gate level, and grid words that nothing wrote
==========================================================================

In ``signoff-tile-2`` the gate-level runs of ``test=grid`` failed on the
synthesized and the final tile netlist from all three random starts, and
passed from all ones. The bench that the gatesim check had built on
``synth.v`` was run by hand, with the check's own plusargs::

    bench +verilator+seed+1 +test=grid +period_ns=0.889 +verilator+rand+reset+2
    BENCH FAIL result beat 5d88ac3ed39271800176f3851b890e08 matches nothing in this
      segment; next record of tile 13 none, next readout beat
      00000000000000000000000000000000 (line 192) (cycle 7221, 6419.469 ns)

Line 192 of the third phase is the first beat of the readout of 13 words from
word 2041, which wraps past word 2047. The phase filled eight words from word
2044, and no fill or pass of the case writes words 1920 to 2043. The model started the grid banks at zero,
so it expected zeros there, but the banks are SRAMs without reset and the
interface gives no value for a word that was never written. The gatesim check
fills memories at random, and the bench check starts every variable at zero,
which hid this. The netlist is not involved: the RTL bench of the bench check
fails in exactly the same way, with the same beats, once it is started from
random state.

From all ones the case passed because the bank interface registers of
``top_bank`` also start at all ones. Until ``rst_n`` reaches them, every grid bank is enabled for a
write to row 255 with no source selected, so words 2040 to 2047 are written
with zeros. Moved to word 1921, the same readout reads all ones from that start.
This write happens only before the first reset and changes no specified
behaviour.

Fix
---

The third phase of the grid case now fills its sixteen points from word 2041,
so the readout stays as it was and reads only words that a fill wrote, and
the fill still wraps, now from an odd word. Only that readout's expected
beats and the fill header change. The model keeps a grid word as unknown
until a fill or a pass writes it, and stops with an error when a pass or a
readout reads such a word. The old case stops there, and a model test
(``test_unwritten_grid_words_refused``) covers both reads. No other case
reads an unwritten word.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - RTL bench, ``test=grid``, zero start
     - pass
     - pass
   * - RTL bench, ``test=grid``, random starts 1 to 3
     - fail at cycle 7,221
     - pass
   * - ``synth.v``, ``test=grid``, random starts 1 to 3
     - fail at cycle 7,221
     - pass
   * - ``signoff run signoff/msm_tile.toml --only bench``
     - 11 of 11 runs pass
     - 11 of 11 runs pass (``test=grid`` 3.3 s)
   * - ``signoff run signoff/msm_tile.toml --only gatesim``
     - 20 of 22 runs pass (``signoff-tile-2``)
     - 22 of 22 runs pass, on ``synth.v`` and ``final.v`` from three random
       starts and all ones, in 25 min

The gatesim run after the fix failed only because the pending row of the
check was still listed, which is now removed. The top's gatesim check, which
runs the same case, was not run.
