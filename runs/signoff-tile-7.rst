signoff-tile-7: the clean tile signed off after the hold step
=============================================================

``signoff run -j 4 signoff/msm_tile.toml`` at ``1db9c2a``, on the final
layout of ``eco-tile-3`` (the tile that ``clean-2`` rebuilt from global route
with the slew margin of ``535f84f``, plus the hold step), in both modes. The
run took 68 minutes and was not a ``--record`` run::

    PASS  electrical   13 of 13 items passed, 1169 s
    PASS  slack        30 of 30 items passed, 1170 s
    PASS  clocks       10 of 10 items passed, 2599 s
    PASS  bench        14 of 14 items passed, 2668 s
    PASS  routing      6 of 6 items passed, 3145 s
    PASS  coverage     3 of 3 items passed, 3442 s
    PASS  power        3 of 3 items passed, 3487 s
    PASS  ir           2 of 2 items passed, 3693 s
    PASS  gatesim      22 of 22 items passed, 3763 s
    PASS  drc          3 of 3 items passed, 3825 s
    PASS  mutants      2 of 2 items passed, 4073 s
    SIGNOFF PASS msm_tile: 27 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults

The figures it printed::

    setup_slack_ns=0.005899 hold_slack_ns=0.002355 timed_endpoints=26192
    wire_length_um=1.6544e+05 power_mw=9.122 cell_area_um2=6205.4 synth_cells=35661

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-tile-6`` (layout of ``eco-tile-2``)
     - ``signoff-tile-7`` (layout of ``eco-tile-3``)
   * - Setup at SS
     - +7.7 ps
     - +5.9 ps
   * - Hold at FF
     - +2.7 ps
     - +2.4 ps
   * - Wire
     - 165,915 um
     - 165,440 um
   * - Power
     - 9.14 mW
     - 9.12 mW
   * - Electrical
     - pass
     - pass (``clean-tile-1``'s 25 slew misses at FF are gone)

Coverage stays at 100% of lines and branches, and mutants at 93.3% over all
modules (survivors 22 and 26) and 95% in control logic (survivor 103), as in
``signoff-tile-6``. The drc check ran its deck on 36 of the die's 108
windows, as it does by default.

The same layout was then signed off once more as a recorded run
(``signoff-tile-8``: ``signoff run -j 6 signoff/msm_tile.toml --record`` at
``a333fae``): SIGNOFF PASS with the same figures, which it wrote to
``runs/signoff.csv``. Both runs used the block testbench as it stood before
``bench-top-2``. A third run on the same layout with that testbench
(``signoff-tile-9``: ``signoff run -j 6 signoff/msm_tile.toml`` at
``773410a``, not recorded, 47 minutes) gives SIGNOFF PASS again, 27 checks,
with the same figures, coverage and tile mutants (93.3% and 95%).
