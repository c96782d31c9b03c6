bench-top-3: reset checkers after the pin register
==================================================

``3fc3574`` registers ``rst_n`` at its pin, and ``fill_ready``, ``res_valid``
and the flag that opens the AXI readies now follow that register, one ``clk``
cycle behind the port. The testbench of ``2ecf3e6`` still judged the ports
from the edges that sample ``rst_n`` itself, so it failed on the new RTL in
two runs (``sh tb/top/run.sh axi resets``)::

    axi: FAIL
    BENCH FAIL fill_ready high while rst_n holds the core in reset (cycle 5220, 4640.580 ns)
    resets: FAIL
    BENCH FAIL res_valid high while rst_n holds the core in reset (cycle 9200, 8178.800 ns)

Both are the cycle that the pin register adds, in which the interface lets
the ports work as before the reset. ``f19e951`` moves the checkers to the pin
register. ``fill_ready`` and ``res_valid`` are judged after every edge at
which it is low, and the AXI readies at every ``axi_clk`` edge that ends a
cycle started with it low. Transfers at the first edge that samples ``rst_n``
low are now judged, and those at the next edge are not. After each ``rst_n``
of ``test=resets`` the small case's first fill beat goes out in the second
cycle after the release, and the backpressure case's reset holds a result
beat across the first low edge, so that the hold rule of that cycle is seen.
The RTL is that of ``3fc3574`` throughout.

Runs
----

``THREADS=4 sh tb/top/run.sh`` passes every test (``mode``, ``small-smoke``,
``workload``, ``cells``, ``grid``, ``backpressure``, ``quarter``, ``axi``,
``resets``, ``empty``, ``idle``, ``quarterload``). ``signoff run -j 4
signoff/msm_top.toml --only lock,design,bench,coverage,mutants --out
build/ci/msm_top`` took 37 minutes::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 1459 s
    PASS  coverage     3 of 3 items passed, 1558 s
    PASS  mutants      2 of 2 items passed, 2224 s
            note: survivor 3 (all): rtl/tile_ctrl.sv:139: g_tile[4].u_tile.u_ctrl.drain_ready stuck at 0 ...
            note: survivor 98 (control): rtl/tile_ctrl.sv:108: g_tile[2].u_tile.u_ctrl.take inverted ... shift_we
            note: survivor 103 (control): rtl/tile_ctrl.sv:102: g_tile[8].u_tile.u_ctrl.take inverted ... table_we
    SIGNOFF PARTIAL msm_top (not signed off): 4 passed; not applicable: lock; ...

``signoff run -j 4 signoff/msm_tile.toml --only lock,design,bench --out
build/ci/msm_tile`` took 11 minutes::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        14 of 14 items passed, 602 s
    SIGNOFF PARTIAL msm_tile (not signed off): 2 passed; not applicable: lock; ...

Each reset of ``test=resets +seed=2`` prints ``first fill beat after rst_n
taken 2 edges after the first edge that sampled rst_n high``, which is the
first edge at which the interface allows it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bench-top-2``
     - ``bench-top-3``
   * - Bench runs passed on the top
     - 11 of 11
     - 11 of 11
   * - Mutants, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - Mutants, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - Survivors
     - 3, 98, 103
     - 3, 98, 103
   * - Lines
     - 99.75% (2,005 of 2,010)
     - 99.75% (2,007 of 2,012)
   * - Branches
     - 98.8% (753 of 762)
     - 98.8% (753 of 762)
   * - Top's bench runs, wall time in all
     - 32.8 s
     - 35.8 s

The draw is the same except mutant 22, which was ``u_csr.error_event`` stuck
at 1 and is now ``pin_rst_n`` stuck at 1 in ``msm_top.sv``. ``test=mode``
catches both. Mutants 20 and 108 are proved equivalent, as in
``signoff-top-4``, and every other verdict of ``mutants/mutants.csv`` is that
run's. No new survivor needs a test.

Each checker that changed was also seen to fail on RTL copies with one
port's reset timing altered (*Project checks and flow stops on bad inputs*,
section "Testbench reset checkers").

Four-state reset
----------------

``make reset-check`` ran with the tile's synthesized and final netlists of
the clean clone's build (the tile RTL has not changed since) and no top
netlist::

    reset_check: top-rtl: PASS in 8 s
    reset_check: top-tile-netlist: PASS in 130 s
    reset_check: tile-final: PASS in 14 s
    reset_check: top-final: FAIL, missing file build/reset-inputs/no_top_final.v
    reset_check: 7 passed, 1 failed

The four tile configurations pass as well. ``reset_top_tb`` needed no change,
because none of its reads comes within 20 cycles of a release. The top's
final netlist with the pin register does not exist yet, so that
configuration is still to be run.

Not run here: gate-level simulation, the tile's coverage and mutants, and
``lock``, which found no lock folder beside this checkout.
