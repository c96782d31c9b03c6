signoff-tile-1: first sign-off run of the routed tile
=====================================================

``signoff run signoff/msm_tile.toml -j 6`` on the layout of
``route-tile-1``, before the timing ECO. The run was stopped after 44 min,
once the ECO had been written, so the checks that come last (drc, gatesim,
power, ir, coverage, mutants, rtl, levels, goals, faults, record) did not
report. What had reported::

    PASS  placement    4 of 4 items passed
    PASS  equiv        5 of 5 items passed
          note: compared only with scan_en = 0
    PASS  lvs          7 of 7 items passed
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        28 of 30 items passed
          fail output_setup/func/SS: -0.001625 ns, u_port.st$_DFF_P_/QN to rs_valid
          fail setup/func/SS: -0.000833 ns, bc_cmd[2] to u_port.u_gate_bc.u_cell/ENA
    PASS  corners      11 of 11 items passed
    PASS  crossings    2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  exceptions, constrained, clocks, sdc, bench, design, size, structure, lock

The two misses agree with the flow's own timing of the final layout to the
picosecond (``route-tile-1``). The first is the result valid output, whose
flop sits 349 ps down the tree while the output budget counts from the mean
(317 ps). The second is the clock-gating check of the broadcast port gate,
whose enable comes from ``bc_cmd`` in the same cycle. Hold, clock slew and
the port registers pass at every corner.
