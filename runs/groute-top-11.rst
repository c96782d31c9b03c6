groute-top-11: the top rebuilt to global route with the fixes of signoff-top-4
==============================================================================

The clean clone ``clean-5`` rebuilt the top from synthesis on the RTL of
``3fc3574`` (core reset registered at its pin) and the flow of ``e8da08a``:
the tile's views with pin limits and setup and hold tables over the input
slew (``5790f9b``, written from the unchanged routed tile), the declared
outline (``2ecf3e6``), the pass branch rounded down (``89c2a70``) and the
global-route margins of ``est-extract-1`` with the tile-output hold pads
(``324f618``, ``e8da08a``). It ran with ``make`` on 8 threads to the tree
and 12 for global route, beside other work. The question was whether the
layout was fit to route: no overflow, and setup and hold after repair
positive by the measured step to extraction.

Figures by stage (``build/msm_top/*.log`` of ``clean-5``)::

    floorplan   cells and SRAMs 86485.2 um2, spine 36.18 um, starting utilization 51.86%
                outline 589.248 x 286.200 um, aspect 2.059
    place       worst slack max -22.42, tns max -22.94 (ideal clocks), 82% of the placement area, 1,548 s
    cts         clock clk at SS: mean arrival 941.1 ps, 982 port registers -19.0 to +20.6 ps
                clock clk at FF: mean arrival 580.4 ps, 982 port registers -12.4 to +20.1 ps
                worst slack max -136.94, tns max -15951.70, 2,146 s
    groute      first route: overflow 0
                before repair: worst slack max -167.83, tns max -47632.88, worst slack min -61.23
                slew: 304 violations at the 35% margin, 433 buffers; setup repair ends at -148.856
                hold: 1 hold buffer, 1,809 delay cells at D pins under 25 ps (6,272 endpoints left under
                it, held back by the 20 ps setup floor), 109 at crossing and port endpoints,
                91 at endpoints fed from tile outputs; last slew repair 37 violations, 40 buffers
                after the last slew repair: overflow 0
                clock clk at SS: 982 port registers -25.6 to +41.0 ps; at FF -15.1 to +44.8 ps
                clock slew: worst 193.0 ps at wire20317/A, 74 of 21024 clock network pins over 60 ps
                worst slack max -151.56, tns max -12459.01, worst slack min -61.14 (scan_en free)
                8,439 s, 4.2 GB

The layout routes without overflow, but it is not fit for detailed routing:
setup is 151.6 ps short at the estimate, where ``groute-top-10`` was 78.4 ps
short and routed to 48.6 ps after its ECO. The worst paths
(``groute_paths.rpt``)::

    -151.56  scan_in[1] -> g_tile[6].u_tile/scan_in[1]
    -116.88  u_csr.cutoff_pending -> u_seq.u_gate_pass (clock gate enable)
    -103.04  g_grid[1] SRAM -> g_col[1].u_col.xb_data[112]
     -98.87  u_csr.pair_add_valid -> u_csr.pairs_low[15]
     -93.93  scan_in[0] -> g_tile[6].u_tile/scan_in[1]

Causes found in the reports:

* Tile 6's clock pin arrives about 100 ps before the other tiles'. The macro
  tree balances the tiles on its own estimate of an 80 um leaf wire, and the
  two repeaters that ``repair_clock_nets`` then puts on it make that wire
  fast (581.5 ps at SS against 660.6 to 701.9 ps for the others, on the
  tree of ``cts-top``; ``clean-4``'s tile 6 was late by as much). Every top
  path into tile 6 loses that time, the scan inputs most, since they also
  carry 250 ps edges into the tile's pins. ``d7c63a1`` adds delay buffers in
  front of a tile's clock pin that arrives more than a buffer ahead of the
  tiles' median; on this placement it gives tile 6 four (515.7 to 611.1 ps
  at the tree stage) and tile 2 one.
* The core reset's pin register sits at the south edge beside its pin, in
  the pass channel, and the register tree reaches it across the south tile
  row: ``wire20318`` on the spine drives ``wire20317`` 140 um away in the
  channel, at 193 ps of slew, and the pin register was the outlying port
  register at FF on the tree (+80.6 ps). The pass-through registers have a
  branch of their own along the channel for this reason; the pin register
  does not.
* The clock gate enables and the counters of ``u_csr`` are 40 to 60 ps worse
  than on ``groute-top-10``, with the register block's clocks among the
  latest (``u_csr.pairs_high[18]`` +59.2 ps at SS); setup repair stopped at
  -148.9 ps with 20 endpoints failing, and the hold pads then had a 20 ps
  setup floor on many of the D pins they were meant for.

The tree with the tile clock buffers was then built on the same placement
(``cts-top`` on ``d7c63a1``, 2,224 s)::

    tile clock: g_tile\[6\].u_tile at 515.7 ps, median 625.4 ps, 4 delay buffers
    tile clock: g_tile\[2\].u_tile at 602.7 ps, median 625.4 ps, 1 delay buffers
    tile clock: tiles at 611.1 to 653.5 ps after the delay buffers
    clock clk at SS: 982 port registers -19.0 to +20.6 ps; at FF -12.4 to +20.1 ps
    clock slew: worst 101.0 ps at wire20306/A, 9 of 21030 clock network pins over 60 ps
    worst slack max -92.00, tns max -5538.26 (u_csr.read_address[0] -> u_csr.read_data[0])

Setup after the tree's repair went from -136.9 ps (15.95 ns in all) to
-92.0 ps (5.54 ns), and the worst path is now a crossing from ``axi_clk``
into the register block's read data, as on ``clean-4`` (-86.1 ps at this
stage). Its global route was not run in this session; the placement with
the pin register on the spine (``4361845``) was started on top of it.

What was not done: no layout of this rebuild was routed, and the hold
figures above include the scan-enable paths that only the flow's scan-free
view times (no split was reported).
