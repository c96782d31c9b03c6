place-top-13: the frozen RTL, tiles on the top's M5 tracks
=========================================================

``floorplan-top`` and ``place-top`` at ``61f9cf1`` on eight threads
(1,673 s and 3.7 GB for placement), with the top RTL of ``e55ea9a`` (the
collector without ``res_ready`` on its gates) and the tile views written
again from the tile's final layout. The west tiles now start at
x = 1.296 um, on the top's M5 tracks, and the floorplan's pin check found
no tile pin off those tracks. The outline is unchanged, 588.816 by
286.200 um.

At SS after placement and repair::

    column stage 0: 1387 cells, x 54.3 to 122.5 (10% to 90%), tile x 1.3 to 85.5
    ...
    column stage 5: 1387 cells, x 507.4 to 580.3 (10% to 90%), tile x 503.3 to 587.5
    max displacement 46.1 u (legalization)
    worst slack max -13.62
    tns max -17.33

The worst path runs from tile 3's scan output to ``scan_out[7]`` (-13.6 ps,
timed against the 400 ps port budget with ideal clocks), and the next from a
column stage's ``link_grid`` into the collector's result register (-3.2 ps). ``res_ready`` no longer appears among the
worst paths.
