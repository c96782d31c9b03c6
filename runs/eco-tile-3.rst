eco-tile-3: hold step in the tile's ECO, on the clean tile
=========================================================

The tile that ``clean-2`` rebuilt from global route missed hold at FF by
0.94 ps on one shift path, ``u_poly.c0_5[21]`` into the scan input of
``u_port.bc_valid_q`` through the BUFx2 hold buffer ``hold7666``. Every cell
on that path is already RVT, so no Vt swap can slow it, and resizing a cell
to another footprint would need the detailed router again (94 minutes on 4
threads). We added a hold step to the routed ECO instead (``1db9c2a``).

The step
--------

The ECO now times SS and FF together. After the setup swaps, each endpoint
with less than 3 ps of hold slack gets slower cells of the same footprint
on its path, nearest the endpoint first: one Vt slower, or a BUFx buffer
becomes the kit's hold buffer of the same width (BUFx2 and HB2xp67 are both
0.270 um wide). The two buffers' pins differ a little, so the swap is taken
only where every via that the routes drop on the old cell's M1 pins also
lands on the new cell's pin of that name, clear of its other M1 shapes by
the layer's spacing, and no M1 wire or patch of the routes lies on the cell.
The fit is judged on the routed database before extraction, and judged again
in the session that applies the swaps, which stops on a misfit (seen to
fail on a bad input in ``checks-fail``). A swap is kept only where the setup
slack at the cell stays over 10 ps.

Result
------

``make abstract-tile ABSTRACT_SOURCE=build/msm_tile/final.odb THREADS=3`` in
a worktree holding a copy of the clean clone's tile: ``eco-tile`` 97 s,
``final-tile`` 34 s, ``gds-tile`` 7 s, ``abstract-tile`` 241 s::

    eco hold: routes fit a hold buffer at 3177 of 6035 buffers
    before the swaps: setup: worst -12.8 ps, 1 failing endpoints, total -12.8 ps
    before the swaps: hold: worst -0.9 ps, 1 failing endpoints, total -0.9 ps
    eco: 1 swaps, 0 undone for hold
    eco hold: hold7666 BUFx2_ASAP7_75t_R -> HB2xp67_ASAP7_75t_R, u_port.bc_valid_q$_SDFFE_PN0N_/SI -0.94 -> 9.23 ps
    eco hold: 3 endpoints under 3.0 ps, 1 swaps, 0 undone
    after the swaps: setup: worst 5.6 ps, 0 failing endpoints, total 0.0 ps
    after the swaps: hold: worst 2.4 ps, 0 failing endpoints, total 0.0 ps

The setup swap is the broadcast port's clock gate to LVT, as before. The two
other endpoints under 3 ps (2.36 and 2.38 ps at FF) have no cell that the
step may slow. The views' final reports, one corner a session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Port registers around the mean
   * - SS
     - +5.90
     - +25.23
     - +1.7 to +29.2 ps
   * - TT
     - +84.87
     - +11.05
     - +0.7 to +21.7 ps
   * - FF
     - +128.50
     - +2.36
     - -0.3 to +17.2 ps

No clock-network pin is over 60 ps of slew at any corner. The tile's LEF and
its three Liberty views come out byte for byte as before the step, since
the path lies inside the tile, so the top keeps its floorplan and every
stage after it; only the tile's GDS, netlist and SPEF change.

The tile's sign-off on this layout is ``signoff-tile-7``.
