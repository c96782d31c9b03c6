groute-top-7: global route without overflow, and a detailed route that stopped at pin access
==========================================================================================

``groute-top`` at ``e83eece`` on the database of ``cts-top-11`` (four
threads, 2,945 s, 4.0 GB), then ``droute-top`` on eleven threads.

Global route
------------

The first pass and the extra iterations ended without overflow, in 8 minutes
of routing::

    Total          6655413       1790835           26.91%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1167314 um
    [INFO GRT-0014] Routed nets: 63479
    spine 131.22 um to 167.40 um: overflow 0; die: overflow 0 in 0 congested gcells

Repair on the routes, then legalization::

    before repair: worst slack max -106.83, tns max -15141.69, worst slack min -46.85
    setup repair, final: WNS -62.2 ps at g_tile[7].u_tile/scan_in[2], 12 endpoints
    [INFO RSZ-0046] Found 874 endpoints with hold violations.
    clock clk at SS: mean arrival 863.8 ps over 14417 registers (-49.6 to +106.5),
      1111 port registers -37.8 to +94.8 ps
    clock slew: worst 629.8 ps at g_tile[11].u_tile/clk, 66 of 21061 clock network pins over 60 ps
    worst slack max -88.40, tns max -3946.92
    worst slack min -23.90

The tile views that this run and the repair of ``cts-top-11`` read came
from the tile's placed database, not from its final layout: an earlier view
stage had run without the final database as its source. Their clock pin
took 155 fF at SS (9.4 fF from the final layout) and their insertion delay
read 1,111 ps (352 ps). The tree itself was balanced in ``cts-top-10`` with
views from the final layout: the tile pins arrive about 510 ps after the
clock edge, and with 352 ps inside the tile that meets the registers' mean
of 864 ps. The clock pins' slew and the skew and slack figures above come
from the wrong views and do not stand for the design. The views were written
again from the final layout before the next top run.

Detailed route
--------------

Pin access stopped the router 20 s in::

    [WARNING DRT-0418] Term g_tile\[0\].u_tile/bc_cmd[0] has no pins on routing grid
    ... (225 pins of each of the six west tiles)
    [ERROR DRT-0073] No access point for g_tile\[0\].u_tile/bc_cmd[0] (msm_tile).
    [ERROR DRT-0073] No access point for g_tile\[6\].u_tile/bc_cmd[0] (msm_tile).

The west tiles stood at x = 1.08 um, half an M5 pitch off the top's M5
tracks, while the east tiles start on the 0.432 um grid. The floorplan now
starts the west tiles on that grid too, and stops if any tile pin lies off
the M5 tracks (``61f9cf1``).
