tb-build-1: the bench's C++ split by test
=========================================

Every bench, coverage, mutant and gate-level build spent most of its time
in one file. Verilator 5.046 inlines every task that the bench's main
process calls, so that process became a single coroutine of 1.17 million
lines (``Vbench___024root__0_long0.cpp``, 122 MB), which gcc compiled in
about 37 minutes at ``-O1`` (the bench build of ``signoff-top-5``). It set
the CI time (about 45 minutes) and much of each sign-off run.

``/*verilator no_inline_task*/`` is refused on these tasks (IMPURE, since
they use the bench's module variables). What worked:

- Each test runs in a process of its own, an ``initial forever`` block
  that waits for ``test_select`` to name it and clears it at the end.
  ``run_test`` keeps its ``case`` over the names, sets ``test_select`` and
  waits for it to clear, so lists of tests run in order as before, and an
  unknown name fails at the same place.
- The loops over the 27 neighbor cells in ``predict_passes`` and
  ``load_own_config`` carry ``/*verilator unroll_disable*/``, since their
  unrolled bodies held 81 inlined copies of the pair arithmetic in every
  case run.
- The four case runs of ``test=resets`` and the two own-configuration runs
  of ``test=quarter`` run from tables in one loop, with the same arguments
  in the same order.

Build with the sign-off's own command line, in a folder of its own, on 3
compile jobs:

.. list-table::
   :header-rows: 1

   * - Build
     - Verilate
     - Compile
     - Largest file
     - All C++
   * - before
     - not measured again
     - about 37 min
     - 122 MB (one coroutine of 1.17 million lines)
     - 185 MB
   * - processes per test only
     - 182 s
     - 15 min 16 s
     - 27 MB
     - 174 MB
   * - unrolling kept off only
     - 154 s
     - stopped after 31 min
     - 38.7 MB
     - 77.6 MB
   * - both, and the table loops
     - 97 and 119 s
     - 265 and 245 s
     - 3.9 MB (largest coroutine 42,000 lines)
     - 61.6 MB

The logs of all twelve ``design.json`` runs on the new build equal the
logs of ``signoff-top-5``'s bench line for line, cycle counts, rates and
figure lines included, except for the source line of ``$finish``. The old
and new builds also gave equal output on ``test=gridrate``, on an unknown
test, on ``workload,bogus`` and on ``cells,cells`` (which fails on both,
since its second run expects the counters of a fresh start). Run times of
the tests are unchanged within the spread of two runs. The tile's own
bench configuration (``designs/msm_tile.json``) was not built here; the
tile's sign-off run on this bench is ``signoff-tile-14``.

Icarus Verilog parses both versions. It elaborates neither, with the same
45 errors on the old and the new file (unpacked subroutine ports and
declarations after use among them), so the bench stays Verilator's.

A CI run on a clean clone of ``3e58d38`` with an empty HOME (``ci-3``),
beside the top's closing repair on 8 threads: 8 passed, 0 failed, 745 s.
