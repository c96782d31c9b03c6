signoff-tile-6: the tile signed off again on its Icarus-readable RTL
===================================================================

``signoff run -j 4 signoff/msm_tile.toml --record`` at ``257ec97``, on the
same final layout as ``signoff-tile-5`` (``eco-tile-2``) and the tile RTL of
``9580414``, in both modes. The run took 66 minutes::

    PASS  equiv        5 of 5 items passed, 467 s
    PASS  slack        30 of 30 items passed, 1571 s
    PASS  rtl          5 of 5 items passed, 2495 s
    PASS  bench        14 of 14 items passed, 2852 s
    PASS  gatesim      22 of 22 items passed, 3710 s
    PASS  drc          3 of 3 items passed, 3746 s
    PASS  mutants      2 of 2 items passed, 3956 s
    SIGNOFF PASS msm_tile: 26 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults, record

Every figure that ``runs/signoff.csv`` holds came out as in
``signoff-tile-5``, so the file did not change: setup +7.7 ps at SS, hold
+2.7 ps at FF, 165,915 um of wire, 9.14 mW, IR drop 0.30%, coverage 100% of
lines and branches, mutants 93.3% and 95% in control logic. The final
netlist matches the new RTL (``rtl``), and the RTL change needed no new
layout.

The tile's idle and quarter-load power on this layout, from ``signoff run
--only power`` with ``power_run`` set to each (two threads), are 0.716 mW
and 9.187 mW, as in ``checks-own-2``.
