signoff-tile-3: the corrected ECO layout, routing, drc, lvs and slack
=====================================================================

``signoff run signoff/msm_tile.toml --only routing,lvs,slack,drc -j 8`` on
the layout that ``final-tile`` wrote from ``eco.odb`` once the ECO's swaps
were applied in a session that does not extract (``eco-tile-1``). The run
took 11 min::

    PASS  lvs          7 of 7 items passed
    OPEN  slack        29 of 30 items passed
          fail setup/func/SS: -0.000832 ns, bc_cmd[2] to u_port.u_gate_bc.u_cell/ENA [open]
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 108 windows; --seed draws others
          note: 12849 markers lie in 13 rules that stock blocks break too, and are not judged

The router's patches are back, so the 15,117 minimum-area markers, the
corner-spacing markers and the two shapes missing from the GDS of
``signoff-tile-2`` are gone. The slack miss is the one on the pending list.
The other checks were not run again on this layout; the ECO touches four
cells of one path, and the full run (``signoff-tile-2``) judged the rest on
the layout before this correction. The drc deck saw a third of the die's
windows.
