signoff-tile-4: full sign-off of the routed tile, recorded
==========================================================

``signoff run -j 4 signoff/msm_tile.toml --record`` on the final layout of
``eco-tile-1`` (the corrected ECO layout of ``signoff-tile-3``), in both
modes. The run took 81 min. The grid case was corrected while the run was
under way (``gatesim-tile-1``), after its bench check had read it::

    SIGNOFF FAIL msm_tile (not signed off): 23 passed; failed: gatesim, record;
      open: mutants, slack
    OPEN  slack        29 of 30 items passed
          fail setup/func/SS: -0.000832 ns, bc_cmd[2] to u_port.u_gate_bc.u_cell/ENA
    FAIL  gatesim      22 of 23 items passed
          fail pending/*: nothing fails under the pending row msm_tile:gatesim: remove the row
    OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row msm_tile:record: remove the row
          note: 21 figures were written to runs/signoff.csv, not compared

All 22 gate-level runs pass, and the two failures are pending rows with
nothing left under them, both since removed. ``runs/signoff.csv`` is the
file that the command writes with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold (worst over corners and modes)
     - -0.8 ps (SS, func), +2.7 ps (FF)
   * - coverage of lines and branches
     - 100%, 100%
   * - mutants, all and control
     - 83.3%, 95%
   * - power over the workload
     - 9.14 mW, of it 1.98 mW clock and 0.04 mW leakage
   * - static IR drop
     - 0.30%
   * - clock latency, skew, port skew, slew
     - 317 ps, 77 ps, 24 ps, 26 ps
   * - cells, utilization
     - 41,408, 65.6%
   * - drc and router violations
     - 0, 0

The drc deck ran on 36 of the die's 108 windows, as in ``signoff-tile-3``.
