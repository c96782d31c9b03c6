cts-top-4: subtrees of the top's clock balanced to the mean
==========================================================

The clock stage of the top is now two stages. ``flow/msm_top/tree.tcl``
builds the trees on the database of ``place-top-10`` and hangs the SRAM
clock pins on the register tree (166 s, ``tree.odb``).
``flow/msm_top/cts.tcl`` then trims the builder's padding, balances the
subtrees, aligns ``axi_clk`` and repairs (3,109 s and 4.3 GB on eight
threads, most of it in hold repair and the arrival measurements).

The builder puts the clock gates on the tiles' tree (263 sinks with the
twelve tiles' clock pins) and balances them against the tiles' 370 ps of
insertion delay only coarsely. On a run of the previous script on the
placement of ``place-top-9``, not recorded otherwise, whole gated subtrees
arrived together but far from the mean: the hub's pass-through stage about
125 ps early, the fill stage 60 ps late, and the west pass-through stage
30 ps late behind five wire buffers along the south edge. Trimming padding and delaying single port registers could
not reach those. Each round now finds the topmost tree cells under which
every register is late or every register is early. A late one is connected
to the input net of its parent buffer, so it skips one buffer, and an early
one gets as many delay buffers in front of it as its earliest register
allows. Cells above a tile's clock pin stay where they are::

    clock padding: removed 10 buffers
    clock tree, round 0: registers -137.0 to +64.2 ps around the mean 845.3 ps
    clock tree, round 1: registers -84.7 to +48.8 ps around the mean 844.6 ps
    clock tree, round 2: registers -61.5 to +55.4 ps around the mean 845.7 ps
    clock tree, round 5: registers -60.2 to +55.6 ps around the mean 845.7 ps
    clock tree: 64 cells moved up a buffer, 0 delay buffers taken out, 179 delay buffers added
    clock clk at SS: mean arrival 845.5 ps over 14417 registers (-60.1 to +57.3),
      1111 port registers -20.2 to +47.3 ps, worst at g_col[4].u_col.xb_data[78]$_DFF_P_/CLK
    clock clk at FF: mean arrival 518.9 ps over 14417 registers (-38.6 to +28.9),
      1111 port registers -19.5 to +21.5 ps
    axi_clk arrives 3.3 ps before the register block's clk flops, 28 delay buffers
    [INFO RSZ-0032] Inserted 36 hold buffers.
    worst slack min -78.28
    worst slack max -74.13

.. list-table::
   :header-rows: 1

   * - Figure (SS, estimated wires)
     - ``cts-top-2``
     - ``cts-top-4``
   * - ``clk`` mean latency
     - 866 ps
     - 846 ps
   * - registers around the mean
     - -150 to +62 ps
     - -60 to +57 ps
   * - port registers around the mean
     - -23 to +40 ps
     - -20 to +47 ps
   * - hold buffers
     - 783
     - 36
   * - hold after repair
     - -126 ps
     - -78 ps
   * - setup after repair
     - -248 ps
     - -74 ps

Moving a gate or buffer up leaves its new driver with more load. Below some
gates the clock slew at SS reached 154 ps (69 of 21,033 clock pins over
60 ps), and the clock-gating checks of the gates that moved up lost the time
they gained. The port registers are still outside 30 ps at one column
stage (``g_col[4]``, +47 ps).

The worst setup paths run from ``res_ready`` into the collector's skid
registers (-74 ps). They start at the 400 ps input budget, pass two hold
buffers that the repair put on the input (72 ps), and end on registers
whose clock at SS is 5% early by derate on 846 ps of latency. The worst hold
paths are the scan enable into the register block (-78 ps, only with the
scan enable free, as the flow times it) and ``rst_n`` into
``u_csr.core_ok`` (-35 ps).
