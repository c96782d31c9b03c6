Placement with the scan enable held for setup
=============================================

In ``place-tile-6`` the flow timed ``scan_en`` within one ``clk`` cycle, and
after the second legalization the only misses were paths from ``scan_en`` to
the SE pins of the coefficient table, 5.8 ps short. The scan enable is a
constant in the functional mode, and the shift mode times it at 10 ns, so
those paths exist only in the flow's view.

The placement now reads the functional SDC again with ``scan_en`` held at 0
after ``repair_design``. Electrical repair still sees the enable free, so its
tree is buffered for slew and capacitance, but setup repair and the setup
reports no longer work on it. The tile RTL is still that of ``a96cea1``
(396 s, 0.91 GB on six threads)::

    [INFO RSZ-0094] Found 278 endpoints with setup violations.
        final |       0 |      34 |       27 |      0 |     1 |    +0.0% |    0.052 |     -589.0 |        0.0 |      0 | u_force.gq_sum10\[17\]$_DFF_P_/D
    Design area 5772 um^2 61% utilization.
    worst slack max -0.73
    tns max -5.22
    worst slack min 17.41

The repair loop ends clean, and the second legalization costs 0.7 ps on a few
``tile_force`` paths, which the repair after the clock tree takes up.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup repair sees
     - WNS
     - TNS
     - Hold (ideal clocks)
     - Cells
   * - place-tile-6
     - ``scan_en`` at the clock edge
     - -5.8 ps
     - -208 ps
     - +17.4 ps
     - 37,413
   * - place-tile-7
     - ``scan_en`` held at 0
     - -0.7 ps
     - -5.2 ps
     - +17.4 ps
     - 37,428

The SLVT share is 3.7% (1,388 cells).
