signoff-tile-5: the tile signed off
===================================

``signoff run -j 4 signoff/msm_tile.toml --record`` on the final layout of
``eco-tile-2``, in both modes, with the tile testbench at the tile's own
ports and the new cases in the bench. The run took about 81 min::

    SIGNOFF PASS msm_tile: 26 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold (worst over corners and modes)
     - +7.7 ps at SS, +2.7 ps at FF
   * - clock latency, skew, port skew, clock slew
     - 317 ps at SS, 77 ps, 24 ps, 26 ps
   * - cells, cell area, utilization
     - 41,408, 6,211 um2, 65.6%
   * - wire, vias, router violations, drc
     - 165,915 um, 387,359, 0, 0
   * - power (workload), of it clock and leakage
     - 9.14 mW, 1.98 mW and 0.04 mW
   * - IR drop
     - 0.30% (2.1 mV)
   * - coverage
     - 100% of lines and branches
   * - mutants (both benches; the block testbench alone)
     - 93.3% and 95% in control (86.7% and 95%)
   * - gatesim
     - 22 of 22 runs

The block testbench alone catches 26 of 30 mutants, the figure that binds at
a release, and the tile testbench two more. The survivors are the three that
the verification document argues equivalent. ``runs/signoff.csv`` is the
file that the command writes with ``--record``.
