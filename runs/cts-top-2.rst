cts-top-2: clock trees of the placed pipelined top
==================================================

``flow/msm_top/cts.tcl`` on the database of ``place-top-8``, with tile views
written from the tile's tree (``cts.odb`` of the tile, 365 to 377 ps of
insertion at SS). Two steps are new since ``cts-top-1``: the builder's
padding buffers are trimmed where every register below them arrives late,
and a port register that arrives more than 25 ps before the mean gets a
buffer of its own in front of its clock pin, a round at a time. The stage
took 3,079 s and 4.3 GB on six threads, most of it in the arrival
measurements of those two steps and in repair::

    clock padding: removed 25 buffers
    port registers: 25 delay buffers in front of early clock pins
    clock clk at SS: mean arrival 866.4 ps over 14417 registers (-149.5 to +61.8),
      1111 port registers -23.1 to +39.9 ps, worst at u_pass_west.stored[221]$_DFF_P_/CLK
    clock axi_clk at SS: mean arrival 852.5 ps over 96 registers (-2.9 to +6.8)
    clock slew: worst 86.7 ps at sram_clock_63418/Y, 36 of 20747 clock network pins over 60 ps
    [INFO RSZ-0032] Inserted 783 hold buffers.
    worst slack max -248.35
    tns max -12928.36
    worst slack min -125.59
    tns min -6356.00

.. list-table::
   :header-rows: 1

   * - Figure (SS, estimated wires)
     - ``cts-top-1``
     - ``cts-top-2``
   * - ``clk`` mean latency
     - 923 ps
     - 866 ps
   * - port registers around the mean
     - -109 to +96 ps
     - -23 to +40 ps
   * - ``axi_clk`` against the register block
     - 6.8 ps, 31 buffers
     - 1.1 ps, 28 buffers
   * - hold buffers
     - 11,069
     - 783
   * - hold after repair
     - -162 ps
     - -126 ps
   * - setup after repair
     - not repaired
     - -248 ps

The port registers are within 30 ps but for the west pass-through stage,
whose far corner of the die arrives up to 40 ps late. The worst setup paths
after repair are the scan inputs that start at a tile (``scan_in[1]`` to
``g_tile[6]``, -248 ps, and two more), for the same reason as the scan
outputs of ``place-top-8``: every scan port stands at the hub, 300 um from
the outer stripes. ``flow/msm_top/chains.tcl`` now moves each chain's ports
below its ends; that takes effect at the next placement. The other
misses are ``u_collect.update_south`` into the result address registers
(-130 ps), from the skew of the hub's registers (-150 to +62 ps around the
mean), and a few read data registers of the AXI slave (-8 ps). Hold repair
stopped at -126 ps on the crossbar's bus registers behind the collector's
idle flags, again from skew. The tree spreads the hub's registers too far,
and narrowing it is the next clock work.
