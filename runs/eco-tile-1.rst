eco-tile-1: Vt swaps on the routed tile
=======================================

``flow/msm_tile/eco.tcl`` reads ``route.odb``, extracts it, and moves each
cell on a path with less than 2 ps of setup slack at SS one Vt faster (RVT
to LVT, LVT to SLVT). The twins share footprint and pins, so the routes stay
as they are, and ``final-tile`` then writes the layout from ``eco.odb``. The
four swaps are all on the ``rs_valid`` path (its flop to LVT, a rebuffer to
SLVT, an AND and the output buffer to LVT)::

    eco round 0: 2 paths under 2.0 ps, 4 cells one Vt faster
    eco: 4 swaps
    worst slack max -0.83
    tns max -0.83

.. list-table::
   :header-rows: 1

   * - Endpoint (SS)
     - ``route-tile-1``
     - ``eco-tile-1``
   * - ``rs_valid`` output
     - -1.6 ps
     - met
   * - ``u_port.u_gate_bc.u_cell/ENA`` gating check
     - -0.8 ps
     - -0.8 ps

The gating check is left at -0.8 ps: the cells between ``bc_cmd[2]`` and the
gate's enable gained nothing from the swaps that the script could still
make, and moving them needs a placement ECO with new routes, which was not
tried. A first version of the script extracted the routes in the session and
timed them as if they were not there (+22 ps), since the timer reads
extracted parasitics only from a SPEF; it now writes and reads one.

The first sign-off run on the ECO's layout (``signoff-tile-2``) failed
``lvs`` on two M2 shapes of the database that the GDS lacked, inside two
port registers of ``u_port``. The ECO had written its database after
extracting, and extraction drops the router's patches (as the sign-off
command's notes on routing say). The swaps are now written to a list by the
extracting session and applied to ``route.odb`` in a second session, which
writes ``eco.odb``.
