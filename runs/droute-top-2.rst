droute-top-2: detailed route of the top to the end
==================================================

``droute-top`` at ``9616a0e`` (the flow of ``61f9cf1``; the later commits
change no input of this stage) on the database of ``groute-top-8``, on 13
threads: 12,740 s (3 h 32 min), 24.7 GB peak. The router ran all 64
iterations and ended with 8 violations.

Violations after each iteration (``build/msm_top/droute.log``)::

    0th optimization   24,309   33 min
    1st optimization    3,568   51 min
    2nd optimization    2,494   34 min
    3rd optimization       73   19 min
    4th to 5th             21
    6th to 63rd             8   (stubborn, guide and optimization tiles)

The 8 that stay are all M4 Metal Spacing between VDD and a signal net, at
x = 311.152 um, at y = 63.2, 73.9, 95.6, 128.0, 171.2, 203.5, 225.2 and
235.9 um, four of them with an SRAM's ``read_data`` net
(``build/msm_top/route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: net:VDD net:net20534
        bbox = (311.1520, 127.9680) - (311.2090, 127.9920) on Layer M4
    violation type: Metal Spacing
        srcs: net:g_grid\[0\].u_sram.read_data\[13\] net:VDD
        bbox = (311.1520, 171.2160) - (311.2210, 171.2400) on Layer M4

Wire: 1,035,052 um, 773,768 vias. ``route-top`` then placed 773,238
fillers; check_antennas found no violation; design area 138,622 um2 (83%
with fill).

The VDD shapes are the M4 stripes of the hub's grid in the 6.5 um channel
between the second and third SRAM columns: they run from x = 307.485 to
311.152 um, 0.104 um short of the left edge of the third column's SRAMs
(x = 311.256 um), where those SRAMs have their M4 pins. A signal wire that
enters a pin there passes the stripe's end too closely. The router cannot
move a stripe, so the fix lies in the grid (stripes ended further from the
pin edge), not in more iterations.
