place-top-10: the top placed against the routed tile's views
============================================================

The RTL of ``728b5a8``, the floorplan and ``chains.tcl`` of ``place-top-9``,
with the tile's views written from its final layout (``route-tile-1`` after
``eco-tile-1``) in place of the views from its tree. The floorplan reads the
tile's Liberty, so synthesis of the top, floorplan and placement ran again.
Placement took 1,080 s and 3.0 GB on eight threads::

    [INFO RSZ-0094] Found 179 endpoints with setup violations.
    worst slack max -13.61
    tns max -15.57

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - ``place-top-9``
     - ``place-top-10``
   * - WNS
     - -8.2 ps (``scan_out[7]``)
     - -13.6 ps (``scan_out[7]``)
   * - TNS
     - -15 ps
     - -16 ps
   * - cells
     - 53,577
     - 53,624

The worst path is again the tile's own chain end, ``g_tile[3].u_tile`` to
``scan_out[7]``, which carries the routed tile's clock-to-output, a few ps
longer than the tree's. The next is a grid read row of ``u_grid`` within a
few ps. Both are left to the repair after the tree.
