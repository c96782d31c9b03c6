chain-ends-1: the top's chains begun and ended on top flops, and hold pads one to a shared pin
===============================================================================================

Two causes read in the paths of ``groute-top-13`` and of its routed layout
(``clean-7``) are fixed in the flow and judged on a rebuild of the top from
its floorplan, on the tile's views of ``clean-7``.

Chain ends. The top's chains are stitched by location, and a chain whose
stripe starts or ends on a tile's scan pin runs from its port straight into
the tile (or from the tile to its port). In the functional mode those scan
ports keep the 400 ps budget of the other ports, counted from the mean clock
arrival of the top's registers (838 ps at SS after CTS), while the tile's
first scan flop is clocked through the tile's pin, which the tree reaches
about 400 ps earlier. The wire across the die and the tile's own input path
(five hold buffers inside the tile, about 150 ps) then miss setup: the worst
endpoint of ``groute-top-13`` (``scan_in[14]`` into tile 11, -55.3 ps), the
two worst of the routed layout (``scan_in[1]`` into tile 6, -38.7 ps, and
``scan_in[14]``, -37.8 ps), and the worst of the placement (tile 3's
``scan_out[7]``, -22.76 ps with ideal clocks). ``flops_at_ends`` in
``flow/msm_top/chains.tcl`` now moves, for each end of a clk chain that is a
tile pin, the top flop nearest that end's port to the end, and the port is
placed below it. The tile is then reached from a top register, a full cycle
away. Each chain keeps its members, so the chain lengths are unchanged
(961 or 962 top flops and three or four tile chains each, ``checks-top``).

Hold pads. ``pad_hold_endpoints`` finds the hold paths under its margin at
the start of each round and then pads them one by one. Endpoints behind one
shared pin each got a cell at that pin in the same round, so up to four
HB2xp67 cells stood in series at each of two gates of ``u_bank``'s address
logic (about 470 ps at SS) on the path from ``u_seq.atom_read``, which ended
at -47.4 ps of setup, while that path's hold slack was 143 ps at FF; 130 pads
sat on failing setup paths, 125 of them with more than 40 ps of hold slack
at their output (a probe of the placement estimate on ``groute-top-13``'s
database). An endpoint that an earlier edit of the round has already
brought over the margin is now skipped, and after the D-pin step every pad
whose output has less than the setup margin and more than the hold margin
is resized to the delay cell that leaves the most setup slack
(``trim_hold_cells``, as after ``repair_timing -hold``).

What ran
--------

The flow of ``4a242f6`` (``265de55`` for the chains) in a build folder of
its own, with the tile of ``clean-7`` copied into it, so only the top's
placement and later stages ran: ``make cts-top THREADS=3`` beside the
routed top's stages and sign-off, then ``make groute-top THREADS=8``. The
RTL is that of ``5fe3cea``.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``clean-7`` (flow of ``11ee4b6``)
     - ``chain-ends-1``
   * - placement, worst setup (ideal clocks)
     - -22.76 ps (tile 3's ``scan_out[7]``)
     - -2.02 ps (``fill_valid`` into ``u_fill.fill_ready``), 720 s on 3
       threads
   * - CTS, setup and hold
     - -34.3 ps, TNS -0.33 ns; hold -0.4 ps (``gate-clones-1``)
     - -34.26 ps, TNS -0.33 ns (the register block's flags); hold -3.49
       ps; 318 s and 1,561 s on 3 threads
   * - global route, first route
     - overflow 0; -90.08 ps, TNS -6.15 ns
     - overflow 0; -82.02 ps, TNS -6.85 ns
   * - D-pin hold pads
     - 1,466 (357 taken back for setup in the first round)
     - 1,553 (209 taken back); the trim resized none
   * - after repair, setup
     - -55.33 ps, TNS -3.91 ns (``scan_in[14]`` into tile 11)
     - -69.50 ps, TNS -3.44 ns (``u_fill.queue_head[7]`` into
       ``u_grid.readout_second[10]``)
   * - after repair, hold
     - -1.86 ps
     - -22.72 ps (``u_fill.write_even[10]`` into ``g_atom[2]``'s pins,
       an *estimate*)
   * - port registers at SS
     - -39.0 to +33.2 ps
     - -25.9 to +43.5 ps (``g_col[5].u_col.xb_data[76]``)
   * - run time (8 threads)
     - 7,011 s (slew repair 2,696 s)
     - 8,253 s (slew repair 3,687 s)

No scan port path is among the misses of the global route any more, and
the placement's worst path moved from the scan output to ``fill_valid``
into ``u_fill.fill_ready`` (-2.02 ps, the second worst of ``clean-7``'s
placement). The
TNS after repair fell by 0.47 ns. The worst endpoint, though, is now 14 ps
worse, on a path that ``groute-top-13`` did not list: the descriptor queue's
head in ``u_fill`` into the readout address of ``u_grid``, 14 stages, almost
all RVT, through two long wires (a BUFx3 driving 20 loads, then a BUFx6f
wire), from the fill unit by the north edge to the grid engine in the hub.
``u_grid.row_last`` into ``u_grid.read_rows`` follows (-63.7 ps). The setup
repair left them, and neither carries a hold pad. The hold miss appeared
only after the last slew repair and its legalization (the shift report
before it read +56.8 ps over every hold path), and no hold repair follows
that step.

Not covered
-----------

The rebuild was not routed: its worst setup is short of the
``est-extract-1`` margin by more than that of ``groute-top-13``. The pads'
effect cannot be told apart from the placement's change in one run. Why the
setup repair leaves an all-RVT path at -69.5 ps was not examined, nor why
the slew repair took 3,687 s. A hold check after the last slew repair is
not in the flow yet.
