place-top-9: scan ports below their chain ends
==============================================

The same RTL, floorplan and tile view as ``place-top-8``, with
``flow/msm_top/chains.tcl`` moving each chain's ``scan_in`` and ``scan_out``
to the south edge below the chain's first and last element. The outer
chains now reach their ports over about 130 um of M7 across the southern
tiles instead of 300 um along the spine. Placement took 1,085 s and 3.0 GB
on five threads::

    [INFO RSZ-0094] Found 147 endpoints with setup violations.
    worst slack max -8.16
    tns max -14.80

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - ``place-top-8``
     - ``place-top-9``
   * - WNS
     - -44.3 ps (``scan_out[0]``)
     - -8.2 ps (``scan_out[7]``)
   * - TNS
     - -53 ps
     - -15 ps
   * - failing endpoints
     - 2
     - 4
   * - cells
     - 53,663
     - 53,577
   * - SLVT share
     - 2.2%
     - 2.2%

The worst path is now a tile's own chain end, ``g_tile[3].u_tile`` to
``scan_out[7]``, which carries the tile's clock-to-output. The other three
are functional hub paths within 6 ps (``g_col[0].u_col.link_grid`` into
``u_collect.res_data``, and two grid read rows), which the repair after the
tree takes up. The clock tree and routing were not run on this placement.
