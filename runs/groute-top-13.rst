groute-top-13: the rebuild's top to global route, with the clock gate clones
=============================================================================

The top of ``clean-7`` (RTL of ``5fe3cea``, flow of ``11ee4b6``) went on
from ``gate-clones-1``'s CTS database to global route with ``make
groute-top`` on 8 threads, beside the tile's sign-off and a CI trial. The
question is the one of ``groute-top-12``: no overflow, and setup and hold
after repair positive by the step to extraction on record
(``est-extract-1``)?

Figures so far (``build/msm_top/groute.log``)::

    first route: overflow 0, 259 s
    before repair: worst slack max -90.08, tns max -6151.55; worst slack min -19.69
    shift: setup -147.3 ps, hold -19.7 ps (before the shift repair)
    slew repair: 267 violations at the 35% margin, 416 buffers in 221 nets, 55 resized; 2,696 s
    setup repair: -81.81 to -52.80 ps, 39 endpoints left (g_tile[11].u_tile/scan_in[2]); 300 s
    hold repair: 2,693 endpoints under the margin, running

Against ``groute-top-12``, setup before repair is 28.6 ps better
(-118.64 there) and after the setup step 27.9 ps better (-80.71), and the
worst endpoint is now a scan input into a tile rather than a clock gate
enable. The scan inputs carry the functional budget of 400 ps, although in
the functional mode they reach only SI pins behind a scan enable held at 0.

The slew repair took four times its time of ``groute-top-12`` (664 s) for a
similar count of repairs, with 16 legalizations inside the step; the
machine was shared with the sign-off and the CI trial, and the cause was not
measured.

Not done: the stage had not ended when this was written, so the figures
after hold repair, the pads and the last slew repair, and the routed layout,
are not here.
