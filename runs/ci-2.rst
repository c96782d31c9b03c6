ci-2: make ci with its steps side by side
=========================================

``make ci`` used to run its seven steps one after another with
``THREADS=8``, which took 38.9 min on a clean clone of ``8991f26``. It now
runs them in four lanes whose thread counts are pinned and add up to the
machine's 15 cores. Each lane runs its steps in order, every step runs even
when one before it failed, and each step writes its log and its exit code
and seconds to ``build/ci``. At the end the recipe prints each passed step's
log, the last 40 lines of each failed one, a table of the steps and the line
``N passed, M failed``.

.. list-table::
   :header-rows: 1

   * - Lane
     - Threads
     - Steps
   * - top
     - 11
     - ``signoff run -j 11 signoff/msm_top.toml --only lock,design,bench,coverage,mutants``
   * - bench
     - 2
     - model tests, case check, ``signoff run -j 2 signoff/msm_tile.toml --only lock,design,bench``
   * - flow
     - 1
     - ``make synth-tile``, ``make ci-flow THREADS=1``
   * - top flow
     - 1
     - ``make synth-top``, ``make early-top THREADS=1``, once ``synth-tile`` has ended

The tile's synthesis became a step of its own, so that the top's synthesis,
which reads the tile's ``synth.v`` and ``msm_tile_ports.v``, can start as
soon as it ends. The case check used to regenerate ``tests/cases`` in place
while both benches read it, so it now writes the cases into
``build/ci/cases`` and compares them with ``diff -r``, and ``git`` still
holds ``tests/cases`` to the commit. It was seen to fail on a line appended
to ``tests/cases/axi/axi_0.hex`` and on an extra ``extra.hex``. Every step
beside the top's run is started with ``nice -n 5``. ``.ci/run`` no longer
passes ``THREADS``, and it also checks for ``git`` and ``diff``.

Runs
----

Each run was ``.ci/run`` on a fresh clone with an empty build folder and an
empty ``HOME``, started with ``nice``. Other jobs ran on the machine all the
while (load average 8 to 20 of 15 cores), so every time here is longer than
on an idle machine. The sequential recipe on the clone of ``17b9663`` took
45.5 min, against the 38.9 min of ``8991f26``. The first lane split
(``73c336e``: top on 10 threads, tile flow on 2, nothing niced) took
24.3 min. The recorded run is that of ``5036874``.

.. list-table::
   :header-rows: 1

   * - Step
     - ``17b9663``, in a row
     - ``73c336e``, lanes
     - ``5036874``, lanes
   * - model tests
     - 1 s
     - 0 s
     - 0 s
   * - case check
     - 28 s
     - 30 s
     - 31 s
   * - tile bench
     - 507 s
     - 716 s
     - 751 s
   * - top bench, coverage, mutants
     - 1,380 s
     - 1,455 s
     - 1,383 s
   * - tile synthesis
     - 54 s (in ``ci-flow``)
     - 53 s
     - 65 s
   * - ``ci-flow``
     - 611 s
     - 632 s
     - 680 s
   * - top synthesis
     - 91 s
     - 81 s
     - 91 s
   * - top early sign-off
     - 115 s
     - 342 s
     - 328 s
   * - wall time
     - 2,733 s (45.5 min)
     - 1,455 s (24.3 min)
     - 1,383 s (23.1 min)

The end of the recorded run::

    ci: model        passed      0 s
    ci: cases-check  passed     31 s
    ci: bench-tile   passed    751 s
    ci: bench-top    passed   1383 s
    ci: synth-tile   passed     65 s
    ci: ci-flow      passed    680 s
    ci: synth-top    passed     91 s
    ci: early-top    passed    328 s
    ci: wall time 1383 s
    8 passed, 0 failed

The top's run printed::

    PASS  bench        15 of 15 items passed, 658 s
    PASS  coverage     3 of 3 items passed, 804 s
    PASS  mutants      2 of 2 items passed, 1379 s

What still takes 23 minutes
---------------------------

The wall time is that of the top's mutants check, and more threads do not
shorten it much. In the recorded run it read the RTL in 1.4 min, wrote the
mutated netlist in 1.2 min, elaborated the top's testbench in Verilator for
5.7 min on one thread, and compiled it for 6.3 min. The sign-off command
compiles with four output groups and at most four jobs (its ``.cmd`` files),
and one compile unit alone (``Vbench___024root__0_long0``) ran on one core
for 4.7 min after every other unit had finished. Only the 4.3 min of mutant runs that
follow, and then 2.6 min of proofs on the survivors, use the lane's threads.
The command builds the same testbench four times (the tile's bench, and the
top's bench, coverage and mutants), and the project cannot share these
builds between them. The other lanes were done after 13 min, so their thread
counts could go lower without moving the wall time, and the top's lane
cannot take their threads once it has started.

Global placement of the tile barely uses its threads: 407 s on 2 threads
(``73c336e``) and 359 s on 1 (``5036874``), against 424 s on 8 in the
sequential run. The early sign-off of the top took 328 s on one thread
against 115 s on eight, but it still ends 15 min before the top's run.

The tile's global placement, as the CI flow leaves it before repair::

    worst slack max -461.10
    tns max -319018.94

Not checked
-----------

The 20 minutes that CI aims at were not reached on this loaded machine. The
failure paths of the new recipe were tried with the steps' commands
replaced on the command line (``false`` and a missing command), which gave
``6 passed, 2 failed`` and exit 2, and not with a real failing step.
Whether the sign-off command's compile jobs of its four builds stay within
``-j 11`` together was not measured.
